# Unit regions: each PE on one side of every macro row, and each region's density

proc check_unit_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Bands between the table rows, north to south
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::table_master} continue
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set rows [lsort -unique -integer -index 0 $rows]
  judge [expr {[llength $rows] == 4}] "four table rows found ([llength $rows])"

  # Flops of each PE, less the row buffer's interface registers, which sit
  # beside the row buffer by design. Only flops within the macro rows' x span
  # count, since east of the rows no macro lies between two bands.
  set rows_east 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::table_master} { set rows_east [expr {max($rows_east, [[$inst getBBox] xMax])}] }
    if {$master eq $::row_buffer_master} {
      foreach name [macro_registers $inst] { set row_buffer_register($name) 1 }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^sg13g2_s?dfr} [$master getName]]} continue
    if {![regexp {^u_pe\\?\[(\d)\\?\]\.} [$inst getName] -> pe]} continue
    if {[info exists row_buffer_register([$inst getName])]} continue
    if {[lindex [$inst getLocation] 0] > $rows_east} continue
    lassign [$inst getLocation] x y
    set band 0
    foreach row $rows {
      if {$y >= [lindex $row 1]} { incr band }
    }
    dict incr bands($pe) $band
  }
  for {set pe 0} {$pe < 4} {incr pe} {
    if {![info exists bands($pe)]} {
      judge 0 "PE $pe has flops"
      continue
    }
    judge [expr {[dict size $bands($pe)] == 1}] \
      "PE $pe flops between one pair of macro rows (bands from the south, with flop counts: $bands($pe))"
  }

  # Region densities
  set regions [$block getRegions]
  judge [expr {[llength $regions] == 6}] "four PE regions, the merge region and the crossbar region in the database ([llength $regions])"
  foreach region $regions {
    set box [lindex [$region getBoundaries] 0]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *FILL* [$master getName]]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set density [expr {100 * $area / (double([$box getDX]) * [$box getDY])}]
    puts [format "region %s: %.1f x %.1f um, cells %.1f%% of its area" [$region getName] \
      [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}] $density]
  }
}
