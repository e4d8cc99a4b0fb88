# Detailed routing, last stage: iterations 0 to 13 again on the second
# stage's wires, for the cleanup stage, which routes the nets near any
# violation that is left once more. Capped like the second stage, it ends
# within a working period (run r58: the second stage's fourteen iterations
# took 3 h 49 min at 8 threads, from 1,762 violations to 443).
set route_from route_more
set route_stage route_end
set route_end_iter 13
source flow/ccl/continue_route.tcl
