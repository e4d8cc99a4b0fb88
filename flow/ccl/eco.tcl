# Timing ECO on the routed block

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage detail_route
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_start.spef
read_spef -corner slow $build/eco_start.spef
read_spef -corner fast $build/eco_start.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Cells before the repair
# Unchanged cells stay locked through legalization, so only new and resized
# cells move. Every net on a cell that was added, resized or moved then loses
# its wires and is routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Setup keeps 50 ps over the extracted figure and hold 30 ps, for the change
# from this extraction to sign-off's maximum and minimum RC.
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"
repair_timing -hold -hold_margin $hold_margin
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed]} continue
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build/reports/eco.drc.rpt

save_stage eco
