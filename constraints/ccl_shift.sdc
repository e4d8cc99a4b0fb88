# Baikal-CCL scan shift mode: both clocks at 25 MHz

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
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

# Mode: chains shifting, clock gates open, resets straight from the pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Ports on clk: pixel and record streams, test controls, chains 0 to 6
set core [at_mean_arrival clk]
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready test_mode scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# Ports on apb_clk: register access and chain 7
set bus [at_mean_arrival apb_clk]
set bus_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set bus_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$bus -max 10.0 $bus_in
set_input_delay {*}$bus -min 0.0 $bus_in
set_output_delay {*}$bus -max 10.0 $bus_out
set_output_delay {*}$bus -min 0.0 $bus_out

# Resets
# With test_mode high each reset pin reaches every flop of its domain through the
# synchronizer bypass. The pin is still driven without regard to the clock, so the
# tree is bounded to half the shift period and the port has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 20.0
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] 20.0
set_false_path -hold -from [get_ports apb_rst_n]

# Clock crossings
# The clocks stay asynchronous in shift, and no chain crosses between them. The
# crossing wires keep the bound of the functional mode, one core clock period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] 8.695
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] 8.695
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
