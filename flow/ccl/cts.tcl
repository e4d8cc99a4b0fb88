# Clock tree and timing repair at both corners

source flow/ccl/setup.tcl
source flow/lib.tcl
load_stage place
set_routing_layers -signal $signal_layers

# Tree
# The kit's Liberty limits every output to a fanout of 8, clock buffers too, so
# leaf clusters hold 8 sinks at most. The macros get a tree of their own that is
# not delayed to match the registers: clocked early, they keep their long input
# hold and gain time on the read path. Buffers 200 um apart and balanced levels
# took the deepest register from 3.7 to 3.2 ns of insertion at the slow corner.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 400 \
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
detailed_placement

# Constraints with the built tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_latency > $build/reports/cts.latency.rpt

# Repair
# The scan data pins keep their hold checks with scan_en held low, so the hold
# repair here also covers the shift paths between neighbouring flops.
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts 1
