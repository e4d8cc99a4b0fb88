# Global placement

source flow/ccl/setup.tcl
source flow/lib.tcl
load_stage pdn

set_routing_layers -signal $signal_layers

# Wirelength-driven. The timing-driven mode's virtual buffering stopped the
# placement of the frozen netlist at its first reweighting (RSZ-2008, wire step
# options empty), with the fitted wire values and with the platform's alike.
# The density penalty grows by at most 3% an iteration (default 5%). With the
# formatter's six record buffers the default diverged near iteration 400 and
# ended at an overflow of 0.998 after 5,000 iterations; this converged to 0.100
# in 785 (run r55).
global_placement -density $place_density -pad_left 1 -pad_right 1 -max_phi_coef 1.03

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
