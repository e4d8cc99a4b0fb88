# Detailed routing, second stage: iterations 0 to 13 on the first stage's
# wires, so that the routing that the layout needs (over five hours, run r56)
# is saved at points that each fit a working period.
set route_from detail_route
set route_stage route_more
set route_end_iter 13
source flow/ccl/continue_route.tcl
