# Detailed routing
# The routed database is saved as the router leaves it. Antenna repair follows
# in the ECO stage (eco.tcl), which routes the diodes with its own repair.

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage global_route

set_routing_layers -signal $signal_layers
set route_options [list -droute_end_iter 8 -verbose 1 -drc_report_iter_step 1]
detailed_route {*}$route_options -output_drc $build/reports/detail_route.drc.rpt

save_stage detail_route
