# Global routing, repair on routed estimates and antenna diodes

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $signal_layers

# Routing resources
# Pin access crowds Metal2, so it keeps the largest reserve. At 20% on Metal3 the
# merge unit's densest gcells overflowed by one or two horizontal tracks (run
# r15), and 10% gives each gcell about 1.5 more. TopMetal1 keeps no reserve: a
# 7.2 um gcell has three of its tracks, 10% rounded them down to two, and over the
# macro rows, where it is the only vertical layer, the router then took the nets
# that cross T1 and T2 around the rows instead (727 against 401 detours, r15).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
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
