# Synthesis of ccl_top for IHP SG13G2 (yosys -c)

yosys -import
source flow/ccl/setup.tcl
file mkdir $build/reports

# Kit cells and SRAM macros
read_liberty -lib -overwrite -setattr blackbox $synthesis_lib
foreach master $macro_masters {
  read_liberty -lib -overwrite -setattr blackbox [sram_view $master lib $sram_corner(slow)]
}

# Elaboration
read_slang --keep-hierarchy --top $design {*}$rtl_files
hierarchy -check -top $design

# The units keep their own modules until mapping is done. Flat synthesis would merge
# registers that hold the same value in different PEs into one flop, which then has
# to serve both macro channels of the floorplan.
set units {ccl_tap ccl_pe ccl_table ccl_sequencer ccl_merge ccl_xbar ccl_format ccl_regs ccl_cdc}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# Generic synthesis
# The adders' carry logic takes the Kogge-Stone map, which is applied in the fine
# step. It cut the placed TNS from -0.45 to -0.24 ns against the default map.
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Flops keep their register names
splitnets
yosys rename -wire t:*DFF*

# Flop mapping
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty $synthesis_lib {*}$dont_use
opt

# Logic mapping for delay at the core clock
# ABC's own script with a delay target is used. The buffering and sizing script of
# the stock flow gave 28% more cells here and no better slack after placement.
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $synthesis_lib {*}$dont_use -constr $build/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# One flat netlist, with no merging across the unit boundaries
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped

set stat_libs [list -liberty $synthesis_lib]
foreach master $macro_masters { lappend stat_libs -liberty [sram_view $master lib $sram_corner(slow)] }
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
