# Antenna repair on the routed block
# Each round puts diodes on the nets that still break a ratio and routes them
# again, with the detailed router's options of the routing stage.

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage detail_route
source flow/ccl/route_options.tcl

set_routing_layers -signal $signal_layers
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $build/reports/detail_route.antenna$round.rpt]} break
  repair_antennas
  detailed_route {*}$route_options -output_drc $build/reports/detail_route.drc$round.rpt
}

save_stage antenna
