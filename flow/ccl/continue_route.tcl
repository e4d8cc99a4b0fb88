# Detailed routing, continued from a saved stage
# A detailed_route on a saved routed database keeps its wires and goes on
# from their violations (run r57: 1,762 violations saved after iteration 8,
# 1,765 after the second run's iteration 0, which took about a minute at 12
# threads). Each continuation starts the router's iteration schedule again
# from its first step, so a stage that ends sooner costs the gentler early
# iterations once more when the next stage starts.
#
# The stage file sets route_from (the stage whose database is read),
# route_stage (its own name) and route_end_iter (the last iteration).

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
set_thread_count $threads
read_platform
read_db $build/$route_from.odb
set_routing_layers -signal $signal_layers
set route_options [list -droute_end_iter $route_end_iter -verbose 1 -drc_report_iter_step 1]
detailed_route {*}$route_options -output_drc $build/reports/$route_stage.drc.rpt

save_stage $route_stage
