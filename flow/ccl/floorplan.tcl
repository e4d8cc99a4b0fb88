# Outline, rows, tracks, macro rows and pins

source flow/ccl/setup.tcl
source flow/lib.tcl
load_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas after scan replacement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline was fixed at the RTL freeze. It came from this sizing: the core is
# sized so that cells and macros fill the target at the first placement. With
# margins mx and my and a die of aspect r, the die height h solves
# (r h - 2 mx)(h - 2 my) = core area. The margins sit on the site and row grid.
# The size that the current netlist would give is printed beside the frozen one.
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set mx [expr {ceil($core_margin / $site_width) * $site_width}]
set my [expr {ceil($core_margin / $row_height) * $row_height}]
set r $die_aspect
set b [expr {2 * $mx + 2 * $r * $my}]
set sized_height [expr {($b + sqrt($b ** 2 - 4 * $r * (4 * $mx * $my - $core_area))) / (2 * $r)}]
set sized_width [expr {round(($r * $sized_height - 2 * $mx) / $site_width) * $site_width}]
set sized_height [expr {round(($sized_height - 2 * $my) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $mx}]
set die_height [expr {$core_height + 2 * $my}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (sized %.2f x %.2f), die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $sized_width $sized_height $die_width $die_height]

# Tracks
# The platform's tracks miss the cells' pin grid. Metal1 to Metal5 take the cell
# grid instead, and TopMetal2 gets none because it belongs to chip power.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Macro rows
# Row Tk holds PE k's two table words, word A to the west and word B to the east.
# The macros' pins lie on their south edge in R0. Rows T0 and T2 face south, T1
# and T3 face north, so that every pin edge faces its PE's channel. Word B is also
# mirrored east to west, which puts its parent and ymin bits (bits 0 to 23) at the
# east end, next to the crossbar port.
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
proc place_macro_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set core_x0 $mx
set core_y0 $my
set core_x1 [expr {$mx + $core_width}]
set core_y1 [expr {$my + $core_height}]
set table [[ord::get_db] findMaster $table_master]
set table_width [expr {[$table getWidth] / double($dbu)}]
set table_height [expr {[$table getHeight] / double($dbu)}]
set row_buffer [[ord::get_db] findMaster $row_buffer_master]
set row_buffer_height [expr {[$row_buffer getHeight] / double($dbu)}]

# Rows T0 and T3 lie on the core's north and south edges. T1, the row buffer and
# T2 form one stack in the middle, and the two channels share what is left.
proc snap_up {value pitch origin} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}
set row_y(0) [snap [expr {$core_y1 - $table_height}] $row_height $core_y0]
if {$row_y(0) + $table_height > $core_y1} { set row_y(0) [expr {$row_y(0) - $row_height}] }
set row_y(3) $core_y0
set stack [expr {2 * $table_height + $row_buffer_gap + $row_buffer_height + $row_buffer_pin_space}]
set channel [expr {($row_y(0) - $core_y0 - $table_height - $stack) / 2}]
set row_y(2) [snap [expr {$core_y0 + $table_height + $channel}] $row_height $core_y0]
set row_buffer_y [snap_up [expr {$row_y(2) + $table_height + $row_buffer_pin_space}] $row_height $core_y0]
set row_y(1) [snap_up [expr {$row_buffer_y + $row_buffer_height + $row_buffer_gap}] $row_height $core_y0]
set facing_south {0 1 1 0 2 1 3 0}
set word_x(a) [snap [expr {$core_x0 + $west_gap}] $site_width $core_x0]
set word_x(b) [snap [expr {$word_x(a) + $table_width + $macro_gap}] $site_width $core_x0]
set rows_east [expr {$word_x(b) + $table_width}]

set placed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $table_master} continue
  if {![regexp {u_pe\\?\[(\d)\\?\].*u_word_(a|b)} $name -> row word]} {
    error "table macro $name names no PE and word"
  }
  set south [dict get $facing_south $row]
  set orient [dict get {a,1 R0 a,0 MX b,1 MY b,0 R180} $word,$south]
  place_macro_at $inst $word_x($word) $row_y($row) $orient
  puts "macro $name at [format %.2f $word_x($word)] [format %.2f $row_y($row)] $orient"
  incr placed
}

# Row buffer
# It sits in the middle stack, centred under the table rows, with its pins facing
# south, towards the space left above T2's back.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $row_buffer_master} continue
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [snap [expr {($word_x(a) + $rows_east - $width) / 2}] $site_width $core_x0]
  place_macro_at $inst $x $row_buffer_y R0
  puts "macro [$inst getName] at [format %.2f $x] [format %.2f $row_buffer_y] R0"
  incr placed
}
if {$placed != 9} { error "placed $placed macros, expected 9" }
puts [format "floorplan: east column %.1f um" [expr {$core_x1 - $rows_east}]]

# Keep-outs
# IHP needs no well taps. Rows are cut under every macro and around it by the halo,
# which keeps cells off the pin edges and out of the gaps between the words.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Unit regions
# PE k with its table controller is held in the half of a channel that lies
# along row Tk's pin edge, from the west edge to the crossbar side of the east
# column. The merge unit and the crossbar logic are held in the east column
# beside the PE regions, clear of a strip along the east edge that the
# formatter and the register file keep by their pins. The other units stay
# free: a region for the sequencer and taps strung out the row buffer's
# interface logic (run r13), and one for the formatter, register file and
# crossings made global placement diverge (run r14). Flops and clock gates
# carry their unit in their names. A logic cell joins a unit when every
# register or macro input that it feeds belongs to that unit, or when it
# feeds the merge unit and PEs. The row buffer's interface stays free.
set pin_edge(0) $row_y(0)
set pin_edge(1) [expr {$row_y(1) + $table_height}]
set pin_edge(2) $row_y(2)
set pin_edge(3) [expr {$row_y(3) + $table_height}]
set channel_middle(0) [expr {($pin_edge(0) + $pin_edge(1)) / 2}]
set channel_middle(2) [expr {($pin_edge(2) + $pin_edge(3)) / 2}]
set region_box(0) [list $channel_middle(0) $pin_edge(0)]
set region_box(1) [list $pin_edge(1) $channel_middle(0)]
set region_box(2) [list $channel_middle(2) $pin_edge(2)]
set region_box(3) [list $pin_edge(3) $channel_middle(2)]
set region_x1 [expr {$rows_east + $region_east_reach}]

proc unit_of {name} {
  if {[regexp {^u_pe\\?\[(\d)\\?\]\.} $name -> pe]} { return pe$pe }
  if {[regexp {^u_merge\.} $name]} { return merge }
  return shared
}
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dll|s?lgcp)} [$master getName]]}]
}

# The row buffer's interface: every register that its read data reach or that
# reaches its inputs, through any logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $row_buffer_master} {
    foreach name [macro_registers $inst] { set row_buffer_register($name) 1 }
  }
}
puts "floorplan: [array size row_buffer_register] registers on the row buffer's pins stay free"

# A cell that feeds the merge unit and one or more PEs is crossbar logic, and
# goes with the merge unit into the east column. Left free, it settled in the
# middle band and where the band opens into the east column, and global
# routing overflowed there (runs r11 and r12).
# Of that logic, the cells that also feed a PE's registers are the crossbar's
# arbiters: request selection, grants and the pointers' next state. They get
# a region of their own (see below). The request data multiplexers feed only
# their table's registers and stay in that PE's region; the ready ORs and the
# response ORs feed only the engines and stay in the merge region.
proc cell_unit {owners} {
  if {"shared" in $owners} { return shared }
  if {"merge" in $owners} {
    if {[llength $owners] > 1} { return xbar }
    return merge
  }
  if {[llength $owners] == 1} { return [lindex $owners 0] }
  return shared
}

# Fan-in cones of every register and macro input
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set owner [unit_of [$inst getName]]
  if {[[$inst getMaster] getName] eq $row_buffer_master || [info exists row_buffer_register([$inst getName])]} {
    set owner "shared"
  }
  if {[regexp {^u_merge\.u_xbar\.} [$inst getName]]} { set owner xbar }
  set register_owner([$inst getId]) $owner
}
foreach inst [$block getInsts] {
  if {![info exists register_owner([$inst getId])]} continue
  set owner $register_owner([$inst getId])
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  array unset visited
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set id [$driver getId]
      if {[info exists register_owner($id)] || [info exists visited($id)]} continue
      set visited($id) 1
      dict set cell_owners($id) $owner 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
}

# The unit of a cell or register, or "" for a macro or a cell in no cone
proc instance_owner {inst} {
  if {[[$inst getMaster] isBlock]} { return "" }
  set id [$inst getId]
  if {[info exists ::register_owner($id)]} { return $::register_owner($id) }
  if {[info exists ::cell_owners($id)]} { return [cell_unit [dict keys $::cell_owners($id)]] }
  return ""
}

set region_box(merge) [list $region_x1 $core_y0 [expr {$core_x1 - $merge_region_east_margin}] $core_y1]
for {set pe 0} {$pe < 4} {incr pe} {
  lassign $region_box($pe) y0 y1
  set region_box(pe$pe) [list $core_x0 $y0 $region_x1 $y1]
}

# Crossbar region
# Every engine's ready is an OR over the four tables' arbiters, and every
# arbiter reads all four engines' requests and its table's ready in the same
# cycle, so the longest engine to arbiter to engine loop is twice the distance
# to the farthest engine. Left to the merge region, the arbiters settled in
# the column's south half (tables 2 and 3 at y 270 to 310 um, tables 0 and 1
# at 510 to 600 um in run r38), so engine 1's request ran there and back
# within one cycle: up to 1.6 mm of vertical wire on the worst request paths
# of r38, where the four engines lie from y 190 to 1,300 um. The arbiters are
# held in a compact box at the middle band's height, which makes that loop
# the shortest it can be. The box stands on the merge region's east side: on
# its west side, next to the engines' request registers and the PE regions'
# east reach, it drew its wires into the band where the channels, the middle
# band and the east column meet, and global routing ended with 74 overflows
# there (x 1,634 to 1,886 um, y 590 to 950 um; run r40). Global
# placement counts each cell with its padding and pin allowance: 1.6 times
# the cells' area in a trial placement of this box's first, full-width form
# (5,941 against 3,720 um2, 91% of that band). The box holds that at the
# placement density.
set xbar_area 0.0
foreach inst [$block getInsts] {
  if {[instance_owner $inst] ne "xbar"} continue
  set xbar_area [expr {$xbar_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
}
set xbar_x1 [lindex $region_box(merge) 2]
set xbar_x0 [expr {$xbar_x1 - $xbar_region_width}]
set xbar_height [expr {1.6 * $xbar_area / ($place_density * $xbar_region_width)}]
set xbar_middle [expr {($row_y(2) + $table_height + $row_y(1)) / 2}]
set xbar_y0 [snap [expr {$xbar_middle - $xbar_height / 2}] $row_height $core_y0]
set xbar_y1 [snap [expr {$xbar_middle + $xbar_height / 2}] $row_height $core_y0]
set region_box(xbar) [list $xbar_x0 $xbar_y0 $xbar_x1 $xbar_y1]

foreach unit {pe0 pe1 pe2 pe3 merge xbar} {
  lassign $region_box($unit) x0 y0 x1 y1
  set region [odb::dbRegion_create $block "${unit}_region"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  odb::dbGroup_create $region "${unit}_group"
  set members($unit) 0
  set member_area($unit) 0.0
}
foreach inst [$block getInsts] {
  set owner [instance_owner $inst]
  if {$owner in {"" shared}} continue
  [$block findGroup "${owner}_group"] addInst $inst
  incr members($owner)
  set member_area($owner) [expr {$member_area($owner) + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
}
foreach unit {pe0 pe1 pe2 pe3 merge xbar} {
  lassign $region_box($unit) x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "region %s: %.1f-%.1f x %.1f-%.1f um, %d cells, %.0f um2, %.1f%% of the region" \
    $unit $x0 $x1 $y0 $y1 $members($unit) $member_area($unit) [expr {100 * $member_area($unit) / $area}]]
}

# Pins
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] { get_full_name $port }]
}
set band_low [expr {$row_y(2) + $table_height}]
set band_high $row_y(1)
set east_low [expr {$rows_east + $macro_halo}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_low $band_high] \
  -pin_names [port_names s_axis_*]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_low $band_high] \
  -pin_names [port_names m_axis_*]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $east_low $core_x1] \
  -pin_names [port_names apb_*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $east_low $core_x1] \
  -pin_names [port_names {clk rst_n test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 1.0

save_stage floorplan
report_stage floorplan
