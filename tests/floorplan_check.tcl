# Floorplan and scan targets on a placed database (FLOORPLAN_DB, default the global placement)

source flow/ccl/setup.tcl
source flow/lib.tcl
set_thread_count $threads
read_platform
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/global_place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc judge {ok what} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} { incr ::failures }
}
proc microns {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

# Outline and utilization at the first placement
# The outline was sized at the RTL freeze for 56% at the first placement and
# is frozen since. Later RTL changes move the utilization, which is printed.
set core [$block getCoreArea]
set die [$block getDieArea]
set filled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr filled [expr {[$master getWidth] * [$master getHeight]}]
}
set utilization [expr {100.0 * $filled / ([$core dx] * [$core dy])}]
set frozen [expr {abs([microns [$core dx]] - $core_width) < 0.01 && abs([microns [$core dy]] - $core_height) < 0.01}]
judge $frozen [format "core %.2f x %.2f um, the frozen outline's %.2f x %.2f" \
  [microns [$core dx]] [microns [$core dy]] $core_width $core_height]
puts [format "utilization at the first placement %.2f%% (the outline was sized for %.0f%%)" \
  $utilization [expr {100 * $target_utilization}]]

# Die aspect
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {$aspect >= 1.48 && $aspect <= 1.52}] [format "die %.1f x %.1f um, aspect %.3f" \
  [microns [$die dx]] [microns [$die dy]] $aspect]

# Macro keep-outs
# No row may enter a macro's halo, measured a little short of the full width.
set halo [expr {round(($macro_halo - 0.5) * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set intruders 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] &&
        [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] "keep-out around [$inst getName] ($intruders rows inside)"
}

# Macro rows and orientation
# R0 puts the pins on the south edge. T0 and T2 face south (R0, MY), T1 and T3
# north (MX, R180), and word B alone is mirrored (MY, R180).
set row_y {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  if {$master eq $row_buffer_master} {
    judge [expr {$orient eq "R0"}] "row buffer $name is $orient, expected R0"
    continue
  }
  if {![regexp {u_pe\\?\[(\d)\\?\].*u_word_(a|b)} $name -> row word]} {
    judge 0 "table macro $name names no PE and word"
    continue
  }
  set south [expr {$row % 2 == 0}]
  set expected [dict get {a,1 R0 a,0 MX b,1 MY b,0 R180} $word,$south]
  judge [expr {$orient eq $expected}] "T$row word $word $name is $orient, expected $expected"
  dict set row_y $row $word [[$inst getBBox] yMin]
  dict set row_x $row $word [[$inst getBBox] xMin]
}
for {set row 0} {$row < 4} {incr row} {
  judge [expr {[dict get $row_x $row a] < [dict get $row_x $row b] &&
               [dict get $row_y $row a] == [dict get $row_y $row b]}] "T$row holds word A west of word B"
}
judge [expr {[dict get $row_y 0 a] > [dict get $row_y 1 a] && [dict get $row_y 1 a] > [dict get $row_y 2 a] &&
             [dict get $row_y 2 a] > [dict get $row_y 3 a]}] "rows T0 to T3 run from north to south"

# Port edges
set edges {s_axis_* west m_axis_* east apb_* north clk south rst_n south test_mode south scan_* south}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  dict for {pattern side} $edges {
    if {[string match $pattern $name]} { set edge $side; break }
  }
  set box [$bterm getBBox]
  set on [dict create \
    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]]
  if {$edge eq "" || ![dict get $on $edge]} { lappend misplaced $name }
}
judge [expr {[llength $misplaced] == 0}] "every port on its edge ([llength $misplaced] off: [lrange $misplaced 0 5])"

# Layers
set top_metal2 [$tech findLayer TopMetal2]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $top_metal2} { incr shapes }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} { incr shapes }
    }
  }
}
judge [expr {$shapes == 0}] "nothing on TopMetal2 ($shapes shapes)"
judge [expr {[$top_metal2 getRoutingLevel] > [[$tech findLayer $top_routing_layer] getRoutingLevel] &&
             [lindex [split $signal_layers -] end] eq $top_routing_layer}] \
  "signal layers $signal_layers end at $top_routing_layer"
judge [expr {[$block findTrackGrid $top_metal2] eq "NULL"}] "no routing tracks on TopMetal2"

# Unit regions
source tests/unit_regions.tcl
check_unit_regions

# Scan flops
set plain {}
foreach register [all_registers -edge_triggered -cells] {
  if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} continue
  if {[[get_property $register liberty_cell] test_cell] eq "NULL"} {
    lappend plain [get_full_name $register]
  }
}
judge [expr {[llength $plain] == 0}] "every flop a scan flop ([llength $plain] plain: [lrange $plain 0 3])"

if {$failures} {
  puts "floorplan check: $failures failures on $database"
  exit 1
}
puts "floorplan check: all targets met on $database"
