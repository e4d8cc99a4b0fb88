# Test of the ECO stage's reading of router violation reports (flow/ccl/violations.tcl):
# which violations of a result are new against its input, and the nets named.
# Prints PASS or FAIL per case; exits 1 on any FAIL. REPORTS may point at
# another folder of reports with the same names, VIOLATIONS_TCL at another
# copy of the library.
source [expr {[info exists env(VIOLATIONS_TCL)] ? $env(VIOLATIONS_TCL) : [file join [file dirname [info script]] ../../flow/ccl/violations.tcl]}]
set dir [expr {[info exists env(REPORTS)] ? $env(REPORTS) : [file join [file dirname [info script]] reports]}]
set fails 0
proc expect {name got want} {
  if {$got eq $want} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: got {$got}, expected {$want}"
    incr ::fails
  }
}
proc expect_error {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "PASS $name ($message)"
  } else {
    puts "FAIL $name: no error"
    incr ::fails
  }
}
set input [read_violations $dir/input.rpt]
expect "input has two records" [llength $input] 2
expect "a violation the input had is not new, sources in any order" \
  [llength [new_violations [read_violations $dir/same.rpt] $input]] 0
set new [new_violations [read_violations $dir/new.rpt] $input]
expect "two violations are new" [llength $new] 2
expect "nets of the new violations" [lsort [violation_net_names $new]] \
  [lsort {VDD net19992 {xb_req_payload\[73\]} net24418}]
expect "an empty report has no violation" [llength [read_violations $dir/empty.rpt]] 0
expect "every violation is new against an empty input" [llength [new_violations $input {}]] 2
expect_error "a missing report is an error" { read_violations $dir/missing.rpt }
expect_error "a line of another form is an error" { read_violations $dir/garbled.rpt }
expect_error "a report that ends inside a record is an error" { read_violations $dir/cut.rpt }
puts "[expr {$fails ? "FAIL" : "PASS"}] eco_violations: $fails failed"
exit [expr {$fails ? 1 : 0}]
