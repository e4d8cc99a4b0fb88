# Power grid

source flow/ccl/setup.tcl
source flow/lib.tcl
source flow/ccl/opening.tcl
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
# A stripe of either net stands every 113.4 um (226.8 um for each net). Each
# stripe takes about four of TopMetal1's 2.28 um tracks, the only vertical
# layer over the macro rows, and its via stacks close about ten Metal2 and
# ten Metal4 tracks over the stripe's whole length in the cell rows. With a
# stripe every 37.8 um, the nets that cross rows T1 and T2 needed more
# TopMetal1 than the rows have (run r57), and detailed routing kept a long
# tail of shorts over the word B macros and in the east column (runs r56,
# r58, r59). With three times that pitch the global router has 10% more
# Metal2, 9% more Metal4 and 16% more TopMetal1, 540 nets instead of 808
# detour by more than 400 um, and the global route stage ends at -0.961 ns
# instead of -1.485 ns (runs r60 and r61). Detailed routing's first stage
# still ends with as many violations (1,762 after iteration 8, run r61):
# half as many over the word B macros, twice as many in the east column
# along the merge region's west edge. Outside the opening the rails carry
# their current at most 113 um to a stack, and the static drop estimated at placement
# rises from 0.13% to 0.54% of the supply (limit 3%); signoff ir judges it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 226.8 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up as upright Metal4 bars. Metal5
# stripes across each macro join those bars to the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# No via stacks in the opening east of rows T1 and T2 (opening.tcl)
# A TopMetal1 stripe reaches the Metal1 rails through a stack of five vias
# 4.8 um wide at every other row, which closes about ten Metal2 and ten
# Metal4 tracks under the stripe over its whole length. The opening is 90 um
# wide. In run r42, with two stripes and their stacks over it, the 18 nets
# that detailed routing could not fit there went into the Metal4 gaps of
# PE1's word B macro beside it. The one stripe over it now passes without
# stacks, and its rails take their supply from the stacks east of it, up to
# about 300 um away, and at the middle band's height from those west of it
# too; signoff ir judges the drop.
set opening [opening_box]
lassign $opening x0 y0 x1 y1
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in {Metal1 TopMetal1}} continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "pdn: $removed via stack shapes taken out of the opening, [opening_text $opening]"
if {!$removed} { error "pdn: no via stack found in the opening" }

save_stage pdn
