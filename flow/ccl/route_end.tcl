# Detailed routing, continued
# The detailed routing stage (detail_route.tcl) ends after iteration 8 and
# saves its database as the router leaves it. A second detailed_route on that
# database keeps its wires and goes on from their violations: run r57 saved
# 1,762 violations after iteration 8, and the second run had 1,765 after its
# iteration 0, which took 1 min 9 s at 12 threads, where the first run's
# iteration 0 took 23 min. So the routing that the layout of main's RTL needs
# (over five hours, run r56) runs as two stages, and each can end in a working
# period of its own. This stage routes on to the end and saves its database
# as the router leaves it, for the cleanup stage.

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
set_thread_count $threads
read_platform
read_db $build/detail_route.odb
set_routing_layers -signal $signal_layers
set route_options [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1]
detailed_route {*}$route_options -output_drc $build/reports/route_end.drc.rpt

save_stage route_end
