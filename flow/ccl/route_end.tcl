# Detailed routing, last stage: on from the second stage's wires to the end,
# for the cleanup stage.
set route_from route_more
set route_stage route_end
set route_end_iter 64
source flow/ccl/continue_route.tcl
