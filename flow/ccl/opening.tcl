# The opening east of rows T1 and T2
#
# Between the macro rows' east end and the merge region lies the only free
# area east of the middle band, and the nets from PE1's table pin edge to
# the merge unit and the crossbar cross it. Global placement fills it to 43
# to 68% with logic that no region holds (crossings, register file,
# sequencer), and the placement stage's repair put about 300 wire buffers on
# those nets there: after that stage of run r42 it stood at 86 to 101%
# between y 850 and 1,000 um. Global routing left it at its Metal4 capacity
# (13 to 14 nets a routing cell against 13.5 tracks), and in detailed
# routing its violations went from 944 to 1 in 14 iterations while the
# router moved 18 nets into the Metal4 gaps of PE1's word B macro beside it,
# where 83 shorts to the macro's supply stripes stayed and one worker then
# stalled (runs r42, r43). Padding the cells there and a larger Metal4
# reserve in global routing both overflowed global routing (run r44), so
# the power grid leaves out its via stacks in the opening instead (pdn.tcl),
# which gives its cells' pins and the nets across it about 20 more tracks
# each on Metal2 and Metal4 (run r45).

# The macro rows: the rows' east end, and the boxes of the row buffer and of
# the table macros, in database units.
proc macro_rows {} {
  set rows_east 0
  set tables {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $::row_buffer_master} { set row_buffer [$inst getBBox] }
    if {$name ne $::table_master} continue
    lappend tables [$inst getBBox]
    set rows_east [expr {max($rows_east, [[$inst getBBox] xMax])}]
  }
  return [list $rows_east $row_buffer $tables]
}

# The opening's box in database units: from the rows' east end plus the
# macro halo to the merge region, and from T2's south edge to T1's north
# edge, each with the halo.
proc opening_box {} {
  set block [ord::get_db_block]
  lassign [macro_rows] rows_east row_buffer tables
  set y0 0
  set y1 [[$block getDieArea] yMax]
  foreach box $tables {
    if {[$box yMax] <= [$row_buffer yMin]} { set y0 [expr {max($y0, [$box yMin])}] }
    if {[$box yMin] >= [$row_buffer yMax]} { set y1 [expr {min($y1, [$box yMax])}] }
  }
  set merge [$block findRegion merge_region]
  if {$merge eq "NULL"} { error "opening: no merge_region in the database" }
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  return [list [expr {$rows_east + $halo}] [expr {$y0 - $halo}] \
    [[lindex [$merge getBoundaries] 0] xMin] [expr {$y1 + $halo}]]
}

proc opening_text {box} {
  lassign $box x0 y0 x1 y1
  return [format "%.1f-%.1f x %.1f-%.1f um" [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] \
    [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
}
