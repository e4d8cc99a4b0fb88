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

  # Flops of each PE, less the row buffer's pin-edge flops, which sit beside
  # the row buffer by design
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^sg13g2_s?dfr} [$master getName]]} continue
    if {![regexp {^u_pe\\?\[(\d)\\?\]\.} [$inst getName] -> pe]} continue
    set beside_row_buffer 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} continue
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $::row_buffer_master} { set beside_row_buffer 1 }
      }
    }
    if {$beside_row_buffer} continue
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
  judge [expr {[llength $regions] == 4}] "four PE regions in the database ([llength $regions])"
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
