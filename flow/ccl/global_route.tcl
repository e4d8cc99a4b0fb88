# Global routing, repair on routed estimates and antenna diodes

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
# The port budgets count from the register whose clock arrival lies nearest
# the mean, and the constraints pick that register once, when they are read.
# Read before any parasitics, they picked one that the extracted wires clock
# 0.6 ns late at slow, so that m_axis_tready's hold path read +0.38 ns where
# sign-off, which picks with its extracted wires, reads -0.24 ns (run r32's
# final database, both orders timed). So the parasitics come first.
set_thread_count $threads
read_platform
read_db $build/cts.odb
source flow/ccl/parasitics.tcl
estimate_parasitics -placement
read_constraints func
set_routing_layers -signal $signal_layers

# Routing resources
# Pin access crowds Metal2, so it keeps the largest reserve. With 55%, 10% and
# 5% on Metal2 to Metal4, detailed routing had 8,041 violations after its third
# iteration and was stopped (run r20); with 65%, 20% and 10% it had 4,494 (r22),
# for about 200 more nets around the macro rows and 0.7 ns of setup after this
# stage. TopMetal1 keeps no reserve: a
# 7.2 um gcell has three of its tracks, 10% rounded them down to two, and over the
# macro rows, where it is the only vertical layer, the router then took the nets
# that cross T1 and T2 around the rows instead (727 against 401 detours, r15).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
# Over the macros, Metal4 is left only in the gaps between the macros' own
# Metal4 supply stripes, which the sram grid joins to Metal5 above. Nets that
# crossed row T1's east end through those gaps left about 300 Metal4 shorts to
# the supplies after the fourth iteration of detailed routing (run r22). Global
# routing gets no Metal4 over a macro's inside, 8 um clear of its edges so that
# the pin-edge gcells keep theirs. The detailed router still put Metal4 there
# (231 violations after the fifth iteration, run r23), but r23 had 2,824
# violations after the third iteration against r22's 4,494.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list \
    [expr {[$box xMin] / 1000.0 + 8}] [expr {[$box yMin] / 1000.0 + 8}] \
    [expr {[$box xMax] / 1000.0 - 8}] [expr {[$box yMax] / 1000.0 - 8}]] \
    -layer Metal4 -adjustment 1.0
}
file delete -force $build/reports/global_route.congestion.rpt $build/reports/global_route.incremental.rpt
global_route -guide_file $build/global_route.guide -congestion_iterations 50 -congestion_report_file $build/reports/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -sequence "sizeup,swap,buffer"
# Hold in both modes
# The functional constraints hold scan_en low, which turns off the hold checks
# at the scan data pins. They are released for the hold repair, so that the
# shift paths between neighbouring flops are repaired at both corners too.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement

# A hold delay cell at the driver of the sequencer's frame start, which fans
# out to all four PEs, was left driving 0.53 pF at a 3.3 ns slew, and its
# setup paths fell from -2.06 to -4.16 ns (run r50). So the load limits are
# repaired once more after the hold cells, with sizing but no new buffers on
# the setup paths.
repair_design
repair_timing -setup -sequence "sizeup,swap"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route.incremental.rpt
estimate_parasitics -global_routing

# Antennas
# Diodes go in on the global routes, with 30% margin on each ratio, because the
# detailed router can lengthen a wire on a lower layer.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing

save_stage global_route
report_stage global_route 1
