# Baikal-CCL functional mode: clk at 115 MHz, apb_clk at 50 MHz

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode: scan off, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Pixel stream (west)
set core [at_mean_arrival clk]
set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core -max 3.9 $pixel_in
set_input_delay {*}$core -min 0.0 $pixel_in
set_output_delay {*}$core -max 3.9 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# Record stream (east)
set record_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -max 3.5 $record_out
set_output_delay {*}$core -min 0.0 $record_out
set_input_delay {*}$core -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# Register access (north)
set bus [at_mean_arrival apb_clk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 10.0 $apb_in
set_input_delay {*}$bus -min 0.0 $apb_in
set_output_delay {*}$bus -max 10.0 $apb_out
set_output_delay {*}$bus -min 0.0 $apb_out

# Scan ports (south): chains 0 to 6 run on clk, chain 7 on apb_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$core -max 2.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$bus -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_n and apb_rst_n are asserted without regard to either clock and released
# through ccl_reset_sync, so only the wire from the pin to the synchronizers is
# bounded, to one period of the reset's own clock, and the port has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.695
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] 20.0
set_false_path -hold -from [get_ports apb_rst_n]

# Clock crossings
# The configuration and status buses are held stable by a request and acknowledge
# handshake through ccl_sync, so a crossing needs only a bounded wire delay. One
# core clock period keeps the held bus settled well ahead of its two-flop qualifier.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] 8.695
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] 8.695
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
