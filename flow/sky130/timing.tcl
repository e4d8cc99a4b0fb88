# Post-synthesis timing of the sky130 reference netlist in func (no layout)

source flow/sky130/setup.tcl
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_verilog $build/synth.v
link_design $design

# The reference is never placed, so this unplaced database of the synthesized
# netlist is what sign-off reads as its final netlist.
write_db $build/synth.odb

set ::env(SIGNOFF_MODE) func
read_sdc constraints/ccl_sky130.sdc

# The units were mapped apart, so nets that leave a unit (the reset tree above all)
# reach their loads unbuffered. They are buffered here, without wires, before the
# slack is read.
repair_design -pre_placement

set summary [open $build/reports/timing.summary w]
puts $summary [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 \
  > $build/reports/timing.paths.rpt
