# Detailed routing
# The antenna rounds are a stage of their own (antenna.tcl), so that the routed
# database is saved before them and a later run can start from it.

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage global_route
source flow/ccl/route_options.tcl

set_routing_layers -signal $signal_layers
detailed_route {*}$route_options -output_drc $build/reports/detail_route.drc.rpt

save_stage detail_route
