# Synthesis of the sky130 reference netlist (yosys -c)

yosys -import
source flow/sky130/setup.tcl
file mkdir $build/reports

# Kit cells and SRAM macros
read_liberty -lib -overwrite -setattr blackbox $cell_lib
foreach lib $sram_libs {
  read_liberty -lib -overwrite -setattr blackbox $lib
}

# Elaboration
read_slang --keep-hierarchy --top $design {*}$rtl_files
hierarchy -check -top $design

# Units stay apart until mapping, as in the IHP build
set units {ccl_tap ccl_pe ccl_table ccl_sequencer ccl_merge ccl_xbar ccl_format ccl_regs ccl_cdc}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# Generic synthesis
synth -top $design -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine:check
chformal -remove
delete t:\$print
opt -purge
splitnets
yosys rename -wire t:*DFF*

# Flops and logic
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5.0"
close $constraints
# The stock flow's buffering script maps for delay. At 80 MHz on sky130 it took
# the reference from 1.2 ns short to 1.2 ns to spare, for 29% more cells.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use -constr $build/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Flat netlist
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped

set stat_libs [list -liberty $cell_lib]
foreach lib $sram_libs { lappend stat_libs -liberty $lib }
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
