# Global placement

source flow/ccl/setup.tcl
source flow/lib.tcl
load_stage pdn

set_routing_layers -signal $signal_layers

# Timing-driven placement buffers nets only to weigh them. Its changes are dropped,
# so that this first placement holds exactly the synthesized and scan cells.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1

# Unit groups
# The PE regions hold their units through global placement. The legalizer's
# group handling then took over ten minutes a pass, so the groups are
# dissolved once the cells are placed, and later steps move cells only
# locally. The regions stay in the database as the record of the plan.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}

save_stage global_place
report_stage global_place
