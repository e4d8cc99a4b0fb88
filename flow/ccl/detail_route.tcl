# Detailed routing and antenna repair

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage global_route

set_routing_layers -signal $signal_layers
set route_options [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1]
detailed_route {*}$route_options -output_drc $build/reports/detail_route.drc.rpt

# Antennas
# Each round puts diodes on the nets that still break a ratio and routes them again.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $build/reports/detail_route.antenna$round.rpt]} break
  repair_antennas
  detailed_route {*}$route_options -output_drc $build/reports/detail_route.drc$round.rpt
}

save_stage detail_route
