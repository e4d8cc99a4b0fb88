# Setup and hold of the routed database on the flow's own extraction, read as
# the ECO stage reads it (slow and fast corners scaled by 1.12 and 0.88). Run
# from the repository after `ECO_PASS=start openroad flow/ccl/eco.tcl`, which
# writes build/ccl/cleanup.spef:
#   openroad -no_init -no_splash -exit flow/ccl/routed_sta.tcl
source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
set_thread_count $threads
read_platform
read_db $build/cleanup.odb
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::build/cleanup.spef > $::build/cleanup_$corner.spef
  read_spef -corner $corner $::build/cleanup_$corner.spef
}
# After the parasitics, as in the ECO stage, so that the port budgets' reference
# register is picked on the extracted wires
read_constraints func
foreach corner {slow fast} {
  puts "ROUTED $corner setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]] tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]] htns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]"
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
