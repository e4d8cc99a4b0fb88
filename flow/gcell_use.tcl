# Global routing grid use along horizontal cuts
# Usage: GCELL_DB=<global_route.odb> openroad -exit flow/gcell_use.tcl
# Prints capacity/usage of the vertical layers every 50 um at y = 300, 560, 750
# and 950 um (below the rows, across T2, the middle band and across T1).
# Obstructions count as usage in the grid.

read_db $::env(GCELL_DB)
set grid [[ord::get_db_block] getGCellGrid]
if {$grid eq "NULL"} { error "gcell_use: no global routing grid in $::env(GCELL_DB)" }
set tech [ord::get_db_tech]
set pitch [expr {[lindex [$grid getGridX] 1] / 1000.0}]

foreach layer_name {Metal2 Metal4 TopMetal1} {
  set layer [$tech findLayer $layer_name]
  foreach y {300 560 750 950} {
    set line ""
    for {set x 0} {$x < 2250} {incr x 50} {
      set column [expr {int($x / $pitch)}]
      set row [expr {int($y / $pitch)}]
      append line [format " %d/%d" [expr {int([$grid getCapacity $layer $column $row])}] \
        [expr {int([$grid getUsage $layer $column $row])}]]
    }
    puts "$layer_name y=$y:$line"
  }
}
