# Global placement

source flow/ccl/setup.tcl
source flow/lib.tcl
load_stage pdn

set_routing_layers -signal $signal_layers

# Timing-driven placement buffers nets only to weigh them. Its changes are dropped,
# so that this first placement holds exactly the synthesized and scan cells.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1

save_stage global_place
report_stage global_place
