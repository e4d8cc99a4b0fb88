# Global routing, repair on routed estimates and antenna diodes

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $signal_layers

# Routing resources
# Pin access crowds Metal2, so it keeps the largest reserve. Metal3 and Metal5 are
# the only horizontal layers, and where the middle band opens into the east
# column the crossbar's and the band's wires need nearly all of them. With 65%
# held back on Metal2, 30% on Metal3 and 10% on Metal4 that strip overflowed by
# 127, with 55%, 20% and 5% by 62 (run r11).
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
