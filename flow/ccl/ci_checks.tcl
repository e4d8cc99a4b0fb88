# Checks on the globally placed design: constraints, macros and supplies

source flow/ccl/setup.tcl
source flow/lib.tcl
set_thread_count $threads
read_platform
read_db $build/global_place.odb
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# Every object query of the SDC passes through here while it is read, and an
# empty answer is recorded with its pattern.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ci_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [ci_QUERY {*}$args]
    if {[llength $found] == 0} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
read_constraints func
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ci_$query $query
}
foreach pattern $unmatched { lappend failures "constraint matches nothing: $pattern" }

# Unconstrained endpoints
# Scan data pins stay open until the chains are stitched, and only those are let pass.
check_setup -unconstrained_endpoints -verbose > $build/reports/unconstrained.txt
set open_scan_data 0
set channel [open $build/reports/unconstrained.txt]
foreach line [split [read $channel] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning:* $pin]} continue
  set found [sta::find_pin $pin]
  if {$found ne "NULL" && [get_property $found lib_pin_name] eq "SCD" && [$found net] eq "NULL"} {
    incr open_scan_data
    continue
  }
  lappend failures "unconstrained endpoint: $pin"
}
close $channel
puts "ci: $open_scan_data open scan data pins left out of the endpoint check"

# Macro placement
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 9} { lappend failures "found [llength $macros] macros, not 9" }

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend failures "$supply has no block pin"
    continue
  }
  # Cells are not on their rows before legalization, so only the grid's own shapes
  # are traced here. Every cell's supply pins were checked against their nets above.
  if {[catch {check_power_grid -net $supply -floorplanning -error_file $build/reports/grid_$supply.rpt} message]} {
    lappend failures "$supply grid: $message"
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "ci: [llength $failures] failures"
  exit 1
}
puts "ci: constraints, endpoints, macros and supplies pass"
