# Nets to route again around router violations (OpenROAD; needs violations.tcl)
# nets_near returns the signal nets that the violation records name, with every
# signal net whose global route guides come within reach um of a record's box,
# as a dict of name to dbNet. With reach 0 it returns the named nets alone.

proc nets_near {records reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach name [violation_net_names $records] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
  if {$reach <= 0} {
    return $nets
  }
  set windows {}
  foreach record $records {
    if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)$} [lindex $record 2] -> x0 y0 x1 y1]} {
      error "reroute: box not understood: [lindex $record 2]"
    }
    lappend windows [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
      expr {round($value * $dbu)}
    }]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set near 0
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          set near 1
          break
        }
      }
      if {$near} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return $nets
}

# Takes the wires off the given nets, so that the detailed router routes them
# again in their guides
proc unroute {nets} {
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
