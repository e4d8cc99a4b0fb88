# Clock tree and timing repair at both corners

source flow/ccl/setup.tcl
source flow/lib.tcl
source flow/ccl/repair.tcl
load_stage place
set_routing_layers -signal $signal_layers

# Macro clock pins
# The macros are taken off the clock net while the register tree is built, and
# hung on it again below, early by the advance that the plan derives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] eq "NULL"} continue
      lappend macro_clock_pins [list $inst $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Register tree
# The kit's Liberty limits every output to a fanout of 8, clock buffers too, so
# leaf clusters hold 8 sinks at most. Buffers 200 um apart and balanced levels
# took the deepest register from 3.7 to 3.2 ns of insertion at the slow corner.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -balance_levels -delay_buffer_derate 0 -apply_ndr none
repair_clock_nets

# Clock nets over the fanout limit
# The tree builder can leave a subtree's root driving more than eight branch
# buffers. Those loads are split by position into groups of eight at most, each
# behind a buffer of its own, which adds one level to that subtree alone.
proc split_clock_fanout {limit buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $limit} continue
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set keyed [lmap iterm $loads { list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm }]
    set keyed [lsort -integer -index 0 $keyed]
    set per_group [expr {int(ceil(double([llength $keyed]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
      set pins [lmap item $members { get_pins "[[[lindex $item 2] getInst] getName]/[[[lindex $item 2] getMTerm] getName]" }]
      set x [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 0 }]] / [llength $members] / double([$block getDbUnitsPerMicron])}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 1 }]] / [llength $members] / double([$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
        -buffer_name "clksplit_${count}" -net_name "clksplit_net_${count}"
      incr count
    }
  }
  puts "split_clock_fanout: $count buffers"
}

split_clock_fanout 8 sg13g2_buf_8

# Long leaf nets
# Behind the clock gates the clustering's 60 um diameter is not kept. Run r39's
# final database had 148 leaf nets spanning more than 150 um, up to 512 um in
# the register file's and the formatter's gated trees, and the register file's
# widest leaf put 168.7 ps of slew at typical on its far pins (limit 150).
# The registers of such a net are grouped by position within the diameter,
# and each group gets a buffer at its centre, the group beside the driver
# too, so that every register of the net stays one level deeper. Nets that
# also feed buffers or clock gates are left to the tree.
proc split_long_leaves {span_limit diameter buffer_cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^sg13g2_s?dfr|^sg13g2_dll} [[[$iterm getInst] getMaster] getName]]} { set registers_only 0 }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {$x / $dbu}] [expr {$y / $dbu}] $iterm]
    }
    if {!$registers_only || [llength $loads] < 2} continue
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $span_limit} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {$driver_x / $dbu}]
    set driver_y [expr {$driver_y / $dbu}]
    set remaining [lmap load $loads {
      lassign $load x y iterm
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm
    }]

    # Farthest sink first, with every sink within the diameter of it
    set remaining [lsort -real -decreasing -index 0 $remaining]
    while {[llength $remaining]} {
      lassign [lindex $remaining 0] distance seed_x seed_y
      set group {}
      set rest {}
      foreach load $remaining {
        lassign $load distance x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} { lappend group $load } else { lappend rest $load }
      }
      set remaining $rest
      set pins [lmap load $group {
        set iterm [lindex $load 3]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
        -location [list $x $y] -buffer_name "clkleaf_${count}" -net_name "clkleaf_net_${count}"
      [[lindex $group 0 3] getNet] setSigType CLOCK
      incr count
    }
    puts [format "split_long_leaves: %s (span %.0f um)" [$net getName] $span]
    incr nets
  }
  puts "split_long_leaves: $count buffers on $nets nets"
}
split_long_leaves 150 60 sg13g2_buf_4

# Registers on long upper-level clock nets
# The tree builder can hang a register directly on a net of an upper level,
# whose sinks spread over hundreds of microns and across a macro row. The
# routed wire then detours round the row, and the register's clock pin saw
# 824 ps of slew at typical where the limit is 150 (run r32, a level-5 net of
# 565 um from PE0's channel to PE3's). Such a register also misses the leaf
# buffer that its peers pass, which puts it early. A net that drives other
# tree buffers and spans more than the leaf diameter gets each of its
# registers behind a buffer of its own, placed beside the register.
proc buffer_exposed_registers {diameter buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set buffers 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_s?dfr|^sg13g2_dll} [$master getName]]} {
        lappend registers $iterm
      } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
        incr buffers
      }
    }
    if {![llength $registers] || !$buffers || [llength $xs] < 2} continue
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$span <= $diameter} continue
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "clkreg_${count}" -net_name "clkreg_net_${count}"
      foreach new [$block getNets] {
        if {[string match "clkreg_net_${count}*" [$new getName]]} { $new setSigType CLOCK }
      }
      puts [format "buffer_exposed_registers: %s on %s (span %.0f um)" [$inst getName] [$net getName] $span]
      incr count
    }
  }
  puts "buffer_exposed_registers: $count buffers"
}
buffer_exposed_registers 120 sg13g2_buf_8
detailed_placement

# Constraints with the built tree
# Port budgets count from the mean clock arrival, which exists only now.
# The port budgets count from the register whose clock arrival lies nearest
# the mean, and the constraints pick that register once, when they are read.
# Read before any parasitics, they picked one that the extracted wires clock
# 0.6 ns late at slow, so that m_axis_tready's hold path read +0.38 ns where
# sign-off, which picks with its extracted wires, reads -0.24 ns (run r32's
# final database, both orders timed). So the parasitics come first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func

# Macro branch
# Each macro gets a buffer of its own beside its clock pin, driven from the
# register tree at the point whose slow-corner arrival lies closest to the mean
# arrival of the macro's own registers less the advance. Tree nets already at
# the fanout limit are not used.
report_worst_slack -max > /dev/null
proc on_free_trunk {net} {
  # True when only buffers lie between the clk port and the net's driver
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [expr {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] clk] >= 0}] }
    set cell [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} { return 0 }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 7} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![on_free_trunk $net]} continue
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} continue
  lassign [$driver getAvgXY] found x y
  lappend taps [list $net [sta::time_sta_ui [$path arrival]] $x $y]
}
puts "cts: [llength $taps] tree nets with room for a macro branch"

proc closest_tap {taps target x0 y0} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    if {[$net getITermCount] > 8} continue
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $distance * $::macro_branch_delay_per_um}]
    if {$cost < $best_cost} { set best_cost $cost; set best $tap }
  }
  return $best
}

proc place_beside_driver {buffer net} {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Two buffers make a branch: one beside the tree net's driver, which keeps the
# branch's long wire off the tree net, and one beside the clock pins. With the
# second alone, a branch of 947 um hung on a trunk net slowed every register
# below that net by up to 0.7 ns at slow (run r32).
set branch_count 0
set branches {}
proc hang_on_branch {inst pins target x y prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set index $::branch_count
  lassign [closest_tap $::taps [expr {$target - 2 * $::macro_buffer_delay}] $x $y] tap_net tap_arrival
  set tap_buffer [odb::dbInst_create $block $buffer_master "${prefix}_tap_$index"]
  set trunk [odb::dbNet_create $block "${prefix}_trunk_$index"]
  $trunk setSigType CLOCK
  [$tap_buffer findITerm A] connect $tap_net
  [$tap_buffer findITerm X] connect $trunk
  place_beside_driver $tap_buffer $tap_net
  set buffer [odb::dbInst_create $block $buffer_master "${prefix}_buffer_$index"]
  set branch [odb::dbNet_create $block "${prefix}_net_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm X] connect $branch
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s (arrival %.3f ns, target %.3f ns)" [$inst getName] [$tap_net getName] $tap_arrival $target]
  lappend ::branches [list $inst $tap_buffer $target $tap_net $tap_arrival $x $y]
  incr ::branch_count
}

unset_case_analysis [get_ports {test_mode scan_en}]
foreach inst [lsort -unique [lmap item $macro_clock_pins { lindex $item 0 }]] {
  set target [expr {[macro_register_arrival $inst] - $macro_clock_advance}]
  set pins [lmap item [lsearch -all -inline -index 0 $macro_clock_pins $inst] { lindex $item 1 }]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  hang_on_branch $inst $pins $target $pin_x $pin_y macro_clock
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_connect
detailed_placement
estimate_parasitics -placement

# Port registers
# The port budgets count from the port registers' mean clock arrival, and each
# of them may lie 0.5 ns from it. In run r39 a register at the pixel port edge
# came 0.501 ns early at slow, on a short branch of the tree. A port register
# of clk more than 0.3 ns off the mean is hung on a branch of its own, as a
# macro is, from the tree net that puts it on the mean. Registers behind a
# clock gate stay, because the branch starts on the ungated trunk.
source flow/ccl/port_registers.tcl
set port_register_tolerance 0.3
set arrivals {}
foreach register [lindex [port_registers] 0] {
  set measured [clock_latency $register slow]
  if {[lindex $measured 0] eq "clk"} { dict set arrivals $register [lindex $measured 2] }
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "cts: %d port registers of clk, mean arrival %.3f ns at slow" [dict size $arrivals] $port_mean]
unset_case_analysis [get_ports {test_mode scan_en}]
dict for {register arrival} $arrivals {
  if {abs($arrival - $port_mean) <= $port_register_tolerance} continue
  set inst [sta::sta_to_db_inst [get_cells $register]]
  set pin [$inst findITerm CLK]
  if {![on_free_trunk [$pin getNet]]} {
    puts [format "cts: port register %s at %.3f ns is behind a clock gate, left" $register $arrival]
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  puts [format "cts: port register %s at %.3f ns" $register $arrival]
  hang_on_branch $inst [list $pin] $port_mean $pin_x $pin_y port_clock
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
estimate_parasitics -placement

# The branch's own wire and load are only estimated above. Up to three rounds
# measure each branch's arrival and move its buffer to a tap that corrects the
# error by more than 0.1 ns.
proc move_branch {buffer net} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  place_beside_driver $buffer $net
}
for {set round 0} {$round < 3} {incr round} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set moved 0
  set updated {}
  foreach branch $branches {
    lassign $branch inst buffer target tap_net tap_arrival x y
    set arrival [clock_arrival [$inst getName] slow]
    if {$arrival ne ""} {
      set error [expr {$target - $arrival}]
      set tap [closest_tap $taps [expr {$tap_arrival + $error}] $x $y]
      if {abs($error) > 0.1 && $tap ne "" && [lindex $tap 0] ne $tap_net} {
        lassign $tap tap_net tap_arrival
        move_branch $buffer $tap_net
        incr moved
      }
    }
    lappend updated [list $inst $buffer $target $tap_net $tap_arrival $x $y]
  }
  set branches $updated
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  puts "cts: round $round moved $moved branch buffers"
  if {!$moved} break
  estimate_parasitics -placement
}
report_macro_clocks cts
report_clock_latency > $build/reports/cts.latency.rpt

# Repair
repair_design
repair_setup_rounds
# Hold in both modes
# The functional constraints hold scan_en low, which turns off the hold checks
# at the scan data pins. They are released for the hold repair, so that the
# shift paths between neighbouring flops are repaired at both corners too.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The hold cells at the least advanced macro's data pins took its write paths
# from +0.002 to -1.288 ns (run r11), so a sizing round follows.
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap"
detailed_placement
estimate_parasitics -placement

# Rebuffer chains of the second full round
# The second full round strings rebuffers that legalisation then spreads: in
# run r55 the round read -0.980 ns, and once placed the worst path ran
# through 32 buf_1 rebuffers in series at -2.684 ns. So chains come out
# once more after the hold cells, with a sizing round after them.
set placed_slack [sta::worst_slack_cmd max]
if {$placed_slack < -0.2e-9} {
  remove_rebuffer_chains
  estimate_parasitics -placement
  repair_timing -setup -sequence "sizeup,swap"
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: %.3f ns once placed, %.3f ns after the chains came out" \
    [sta::time_sta_ui $placed_slack] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
check_placement -verbose

save_stage cts
report_stage cts 1
