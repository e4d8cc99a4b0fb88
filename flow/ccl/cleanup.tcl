# Cleanup of the violations that detailed routing left
# The router can end its last iteration with a few violations in one place
# (run r46: two Metal5 shorts of signal nets to the macro grid's VDD stripe on
# the pin edge of PE1's word B macro, left from iteration 43 to 62). Routing
# only the named nets again puts them back in the same place (the ECO probe of
# run r41), so each attempt takes the wires off the named nets and off every
# signal net whose guides come near the violations, reach_um(1) and then
# reach_um(2) um, and the router routes them all again. The result is kept if
# it has fewer violations than the routed input, else the input goes on
# unchanged; either way reports/cleanup.violations.rpt lists what is left.

source flow/ccl/setup.tcl
source flow/lib.tcl
source flow/ccl/violations.tcl
source flow/ccl/reroute.tcl
set ::clock_tree_built 1
set_thread_count $threads
read_platform
read_db $build/route_end.odb
set_routing_layers -signal $signal_layers
set route_options [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1]
array set reach_um {1 10 2 25}

set input_report $build/reports/route_end.drc.rpt
set input [read_violations $input_report]
set summary [list "routed input: [llength $input] router violations"]
set left $input
set last_report $input_report
foreach attempt {1 2} {
  if {![llength $left]} break
  set nets [nets_near $left $reach_um($attempt)]
  unroute $nets
  puts "cleanup: attempt $attempt takes the wires off [dict size $nets] nets"
  set report $build/reports/cleanup.drc$attempt.rpt
  detailed_route {*}$route_options -output_drc $report
  set left [read_violations $report]
  set last_report $report
  lappend summary "attempt $attempt: [dict size $nets] nets within $reach_um($attempt) um routed again, [llength $left] violations left"
}

if {![llength $input]} {
  file copy -force $build/route_end.odb $build/cleanup.odb
  file copy -force $input_report $build/reports/cleanup.violations.rpt
  lappend summary "nothing to clean: cleanup.odb is route_end.odb"
} elseif {[llength $left] < [llength $input]} {
  save_stage cleanup
  file copy -force $last_report $build/reports/cleanup.violations.rpt
  lappend summary "kept: cleanup.odb has [llength $left] router violations"
} else {
  file copy -force $build/route_end.odb $build/cleanup.odb
  file copy -force $input_report $build/reports/cleanup.violations.rpt
  lappend summary "not kept: cleanup.odb is route_end.odb unchanged, with its [llength $input] violations"
}
set file [open $build/reports/cleanup.rpt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
