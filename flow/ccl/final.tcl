# Fill, extraction and the final views

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
# The constraints are read after the extraction below, for the reason given
# in the ECO stage: the port budgets' reference register is picked then.
set_thread_count $threads
read_platform
read_db $build/eco.odb

# Fill
# Fill cells only, no decap cells: the kit's decaps break rule M1.b once routed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Checks on the routed database
check_antennas -report_file $build/reports/final.antenna.rpt


save_stage final
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, so the final report reads copies scaled the same way.
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/final.spef > $build/final_$corner.spef
  read_spef -corner $corner $build/final_$corner.spef
}
read_constraints func
report_stage final 1
