# Clock latency and spread at the port registers of a built tree (CLOCK_SKEW_DB, CLOCK_SKEW_MODE, CLOCK_SKEW_SPEF)

source flow/ccl/setup.tcl
source flow/lib.tcl
source flow/ccl/port_registers.tcl
set_thread_count $threads
set failures 0

proc judge {ok what} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} { incr ::failures }
}

proc finish {} {
  if {$::failures} {
    puts "clock skew: $::failures failures in mode $::mode on $::database"
    exit 1
  }
  puts "clock skew: port registers within limits in mode $::mode on $::database"
  exit 0
}

set database [expr {[info exists ::env(CLOCK_SKEW_DB)] ? $::env(CLOCK_SKEW_DB) : "$build/final.odb"}]
set mode [expr {[info exists ::env(CLOCK_SKEW_MODE)] ? $::env(CLOCK_SKEW_MODE) : "func"}]
if {![file exists $database] || $mode ni {func shift}} {
  judge 0 "database $database and mode $mode readable"
  finish
}
read_platform
read_db $database
# Every path between the asynchronous clocks warns of no common period
suppress_message STA 1010

# Constraints with the built tree, propagated clocks
set ::clock_tree_built 1
read_constraints $mode
if {[info exists ::env(CLOCK_SKEW_SPEF)] && $::env(CLOCK_SKEW_SPEF) ne ""} {
  read_spef $::env(CLOCK_SKEW_SPEF)
  set parasitics "SPEF $::env(CLOCK_SKEW_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "mode $mode, parasitics from $parasitics"

# Port registers
lassign [port_registers] register_names ports_without_register
set registers {}
foreach register $register_names { dict set registers $register 1 }
puts "[dict size $registers] port registers, ports with none: [lsort $ports_without_register]"

set unmeasured {}
foreach corner $corners {
  set latency($corner) {}
  foreach register [dict keys $registers] {
    set measured [clock_latency $register $corner]
    if {$measured eq ""} {
      lappend unmeasured "$register ($corner)"
      continue
    }
    lassign $measured clock pin value
    dict set latency($corner) $clock $pin $value
  }
}
judge [expr {[llength $unmeasured] == 0}] "latency found at every port register ([llength $unmeasured] without: [lrange $unmeasured 0 2])"

# A built tree
# Registers clocked straight from the port net mean that no tree was built, and
# their latency is then only the wire's.
set untreed {}
dict for {clock pins} $latency([lindex $corners 0]) {
  foreach pin [dict keys $pins] {
    set net [get_nets -of_objects [get_pins $pin]]
    if {[llength [get_ports -quiet [get_full_name $net]]]} { lappend untreed $pin }
  }
}
judge [expr {[llength $untreed] == 0}] "port registers behind a clock tree ([llength $untreed] on a port net: [lrange $untreed 0 2])"

# Latency and spread per clock and corner
# CLOCK_SKEW_LIMIT_NS, when set, replaces the limit, to see the check fail on
# a good layout.
set limit_override [expr {[info exists ::env(CLOCK_SKEW_LIMIT_NS)] ? $::env(CLOCK_SKEW_LIMIT_NS) : ""}]
foreach corner $corners {
  judge [expr {[dict size $latency($corner)] == 2}] \
    "port registers on clocks [lsort [dict keys $latency($corner)]] at $corner, expected apb_clk and clk"
  foreach clock [lsort [dict keys $latency($corner)]] {
    set sorted [lsort -real -stride 2 -index 1 [dict get $latency($corner) $clock]]
    set values [dict values $sorted]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {max($high - $mean, $mean - $low)}]
    set period [get_property [get_clocks $clock] period]
    set limit [expr {$limit_override ne "" ? $limit_override : max(0.02 * $period, 0.300)}]
    judge [expr {$spread <= $limit}] [format \
      "%s %s %s: %d registers, latency min %.3f max %.3f mean %.3f ns, spread %.3f ns (limit %.3f)" \
      $mode $corner $clock [llength $values] $low $high $mean $spread $limit]
    puts "  earliest [lindex $sorted 0], latest [lindex $sorted end-1]"
  }
}

finish
