# Detailed router options, shared by the routing and antenna stages
set route_options [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1]
