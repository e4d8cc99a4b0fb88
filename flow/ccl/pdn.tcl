# Power grid

source flow/ccl/setup.tcl
source flow/lib.tcl
load_stage floorplan

# Supply connections
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 stripes are the block's supply pins. The chip's TopMetal2 straps
# feed them where they cross, so the block draws nothing on TopMetal2 and has no ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up as upright Metal4 bars. Metal5
# stripes across each macro join those bars to the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
save_stage pdn
