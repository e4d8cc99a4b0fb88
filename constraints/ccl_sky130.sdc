# Baikal-CCL sky130 reference: func at 80 MHz, shift at 25 MHz (SIGNOFF_MODE)

source /opt/signoff/sdc.tcl
set shift [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}]

# Clocks
set core_period [expr {$shift ? 40.0 : 12.5}]
set bus_period [expr {$shift ? 40.0 : 20.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $bus_period [get_ports apb_clk]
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
# The SRAM macros have only a typical model, so their own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# Mode: scan off in func, chains shifting with resets from the pins in shift
set_case_analysis $shift [get_ports test_mode]
set_case_analysis $shift [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
set core [at_mean_arrival clk]
set bus [at_mean_arrival apb_clk]
set pixel [expr {$shift ? 10.0 : 3.9}]
set record [expr {$shift ? 10.0 : 3.5}]
set register 10.0
set test [expr {$shift ? 10.0 : 2.0}]
set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set record_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $pixel $pixel_in
set_input_delay {*}$core -min 0.0 $pixel_in
set_output_delay {*}$core -max $pixel [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]
set_output_delay {*}$core -max $record $record_out
set_output_delay {*}$core -min 0.0 $record_out
set_input_delay {*}$core -max $record [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_input_delay {*}$bus -max $register $apb_in
set_input_delay {*}$bus -min 0.0 $apb_in
set_output_delay {*}$bus -max $register $apb_out
set_output_delay {*}$bus -min 0.0 $apb_out
set_input_delay {*}$core -max $test $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $test $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$bus -max $test [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max $test [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[7]}]
if {$shift} {
  set_input_delay {*}$core -max 10.0 [get_ports test_mode]
  set_input_delay {*}$core -min 0.0 [get_ports test_mode]
}

# Resets
# rst_n and apb_rst_n are asserted without regard to either clock and released
# through ccl_reset_sync, so the pin's wire is bounded to one period of the
# reset's own clock in func (half the shift period in shift) and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$shift ? 20.0 : $core_period}]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] [expr {$shift ? 20.0 : $bus_period}]
set_false_path -hold -from [get_ports apb_rst_n]

# Clock crossings
# The configuration and status buses are held stable by a request and acknowledge
# handshake through ccl_sync, so a crossing needs only a bounded wire delay of one
# functional core clock period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] 12.5
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] 12.5
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
