# Metal4 blockages over the macros for the detailed router
#
# A table macro's Metal4 is its supply stripes and obstructions, about every
# 5.6 um over its whole height, and its signal pins are Metal2 rectangles on
# the pin edge itself, so no route needs Metal4 inside a macro. Global routing
# already gives Metal4 no capacity there (global_route.tcl). The detailed
# router still saw the gaps between the stripes as free tracks: in run r42 it
# took them where the east column's vertical layers were full, and after 14
# iterations 104 of its 121 violations were Metal4 shorts to the supply
# stripes of PE1's word B macro (x 1,500 to 1,600 um), where one worker then
# stayed for over an hour. The blockages cover each macro's footprint on
# Metal4 while the detailed router runs and are taken off before the
# database is saved, so that no stage after routing and no layout view
# carries them.

proc add_macro_metal4_blockages {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal4]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $layer \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macro_blockages: [llength $blockages] Metal4 blockages over the macros"
  return $blockages
}

proc remove_macro_metal4_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set left 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal4"} { incr left }
  }
  if {$left} { error "macro_blockages: $left Metal4 blockages left in the database" }
}
