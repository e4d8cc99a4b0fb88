# Baikal-CCL sky130 reference: paths and views

set design ccl_top
set build build/ccl_sky130
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set sram_libs [list \
  $sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]

set rtl_files [lsort [concat [glob rtl/*.sv] [glob rtl/sky130/*.sv]]]
set package_files [lsearch -all -inline $rtl_files *_pkg.sv]
set rtl_files [concat $package_files [lsearch -all -inline -not $rtl_files *_pkg.sv]]

set clock_period_ps 12500
# ABC builds ripple carries from maj3 (0.9 ns a bit at ss), so it is left out.
set dont_use_cells {*__probe_p_* *__probec_p_* *__lpflow_* *__maj3_*}
set tie_high {sky130_fd_sc_hd__conb_1 HI}
set tie_low {sky130_fd_sc_hd__conb_1 LO}
set sram_lefs [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
