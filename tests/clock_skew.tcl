# Clock latency and spread at the port registers of a built tree (CLOCK_SKEW_DB, CLOCK_SKEW_MODE, CLOCK_SKEW_SPEF)

source flow/ccl/setup.tcl
source flow/lib.tcl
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
# The first flop behind every input and the last one ahead of every output,
# leaving out clock gates. Reset and clock ports, and ports under case
# analysis, start or end no check on a flop.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
set inputs [lsearch -all -inline -not -exact $inputs apb_clk]
set flops {}
foreach cell [all_registers -cells] { dict set flops [get_full_name $cell] 1 }
set registers {}
set ports_without_register {}
foreach port $inputs {
  set found 0
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min \
                      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_check] || [$path_end is_path_delay] || [$path_end is_gated_clock]} continue
    set register [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    if {![dict exists $flops $register]} continue
    dict set registers $register 1
    incr found
  }
  if {!$found} { lappend ports_without_register $port }
}
foreach port [lmap port [all_outputs] { get_full_name $port }] {
  set found 0
  foreach path_end [find_timing_paths -to [get_ports $port] -path_delay max \
                      -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if {[$path_end is_path_delay] || [$start is_top_level_port]} continue
    set register [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $flops $register]} continue
    dict set registers $register 1
    incr found
  }
  if {!$found} { lappend ports_without_register $port }
}
puts "[dict size $registers] port registers, ports with none: [lsort $ports_without_register]"

# Latency of a register's clock pin
# Taken from a hold check at the register, where the capturing clock is the
# late one, so both sides of a port are measured alike.
proc clock_latency {register corner} {
  set pins [get_pins -of_objects [get_cells $register] -filter "direction==input"]
  foreach path_end [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 100 -endpoint_path_count 1] {
    if {[$path_end is_check] && ![$path_end is_path_delay] && ![$path_end is_gated_clock]} {
      return [list [get_name [get_property $path_end endpoint_clock]] [get_full_name [get_property $path_end endpoint_clock_pin]] \
                [sta::time_sta_ui [$path_end target_clk_delay]]]
    }
  }
  return {}
}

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
