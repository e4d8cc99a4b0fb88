# Post-synthesis timing of the IHP netlist in func (no layout)

source flow/ccl/setup.tcl
source flow/lib.tcl
set_thread_count $threads
read_platform
read_verilog $build/synth.v
link_design $design
read_constraints func

# The synthesized netlist carries no buffering of its high-fanout nets (the
# reset tree above all), so they are buffered here, without wires, before the
# slack is read, as for the sky130 reference.
repair_design -pre_placement

set summary [open $build/reports/synth_timing.summary w]
puts $summary [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 3 \
  > $build/reports/synth_timing.paths.rpt
