# Baikal-CCL on IHP SG13G2: paths, views and flow settings

set design ccl_top
set build build/ccl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# Sources
set rtl_files [lsort [concat [glob rtl/*.sv] [glob rtl/ihp/*.sv]]]
set package_files [lsearch -all -inline $rtl_files *_pkg.sv]
set rtl_files [concat $package_files [lsearch -all -inline -not $rtl_files *_pkg.sv]]

# Corners
set corners {slow fast}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Macros
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set row_buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters [list $table_master $row_buffer_master]

# SRAM views come from the PDK. The platform's copy of the 1P Liberty gives the
# read data outputs a max_capacitance of 6.4e-14 pF, which stops repair_design.
proc sram_view {master kind {corner ""}} {
  set name [expr {$kind eq "lib" ? "${master}_$corner.lib" : "$master.$kind"}]
  return $::sram_dir/$kind/$name
}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [lmap master $macro_masters { sram_view $master lef }]
foreach corner $corners {
  set libs($corner) [list $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach master $macro_masters {
    lappend libs($corner) [sram_view $master lib $sram_corner($corner)]
  }
}
set synthesis_lib [lindex $libs(slow) 0]

# Synthesis
set clock_period_ps 8695
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set site CoreSite
set target_utilization 0.56
set die_aspect 1.5
set core_margin 10.08

# Frozen outline
# Sized at the RTL freeze from 955,980 um2 of cells after scan and 896,094 um2
# of macros: die 2,254.56 x 1,504.44 um.
set core_width 2234.40
set core_height 1481.76
set macro_halo 10.0
set west_gap 40.0
set macro_gap 30.0

# Middle band and unit regions
# Rows T1 and T2 close in on the row buffer: 10 um from T1's back to the row
# buffer's top, and 40 um below its pin edge for the pin-edge flops and the
# wires to the four PEs. Each PE region reaches 100 um into the east column,
# where its table controller meets the crossbar. The merge unit's region keeps
# 150 um from the east edge for the formatter and the register file.
set row_buffer_gap 10.0
set row_buffer_pin_space 40.0
set region_east_reach 100.0
set merge_region_east_margin 150.0
# The crossbar's arbiters: a box this wide on the merge region's east side
set xbar_region_width 120.0

# Routing
set signal_layers Metal2-TopMetal1
set top_routing_layer TopMetal1

# Placement
# The PE regions keep each unit's cells together, so the target density only
# sets how tightly they pack inside their region and in the east column. At
# 0.80 the east end of the middle band overflowed global routing by 296 (run
# r10), where the merge engines meet the band's wires.
set place_density 0.70

# Clock tree and repair
# Sign-off reads hold at 0.05 ns of uncertainty. The repair keeps 30 ps more, for
# the change from placement estimates to extracted wires.
set hold_margin 0.03

# Macro clock branch
# The macros are clocked 0.7 ns ahead of their registers at the slow corner.
# That covers the address pins' hold and most of the data pins', and leaves
# the input paths, which have little slack at balanced clocks, 0.3 ns more than
# a full advance would (the plan, section SRAM timing).
set macro_clock_advance 0.7
set macro_buffer_delay 0.15
set macro_branch_delay_per_um 0.0001
