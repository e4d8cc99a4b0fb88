# Fill, extraction and the final views

source flow/ccl/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage detail_route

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
read_spef $build/final.spef
report_stage final 1
