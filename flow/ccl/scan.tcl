# Scan flop replacement on the synthesized netlist

source flow/ccl/setup.tcl
source flow/lib.tcl
set_thread_count $threads
read_platform
read_verilog $build/synth.v
link_design $design
read_constraints func
set block [ord::get_db_block]

# ABC buffers
# No clock tree exists yet, so every buffer in the netlist is one of ABC's.
remove_buffers

# Scan twins
# OpenROAD's scan_replace crashes on IHP once the power grid is built, so it runs
# on the bare netlist. The scan data pins stay open until the chains are stitched.
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}

save_stage scan
report_stage scan
