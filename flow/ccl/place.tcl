# Electrical repair and detailed placement

source flow/ccl/setup.tcl
source flow/lib.tcl
load_stage stitch
set_routing_layers -signal $signal_layers

# Tie cells
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

# Port buffers and electrical repair
# The functional constraints hold test_mode and scan_en at 0, and buffer_ports and
# repair_design then leave their trees alone. They are released for the repair and
# held again for the report.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement

# Wires over 300 um are buffered near their drivers. Many complex gates of the kit
# (a221oi, o21ai and others) come in one weak size, and without the limit they
# drove the long nets of the table's forwarding select (1.1 ns on one gate).
repair_design -max_wire_length 300
set_case_analysis 0 [get_ports {test_mode scan_en}]

detailed_placement
estimate_parasitics -placement

# Setup repair
# repair_design builds its fanout trees from the smallest buffers, which leaves
# slow chains on wide nets. A round of sizing and rebuffering takes them out, and
# a second round sizes only, once the rebuffer chains of the first are gone.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place 1
write_def $build/place.def
