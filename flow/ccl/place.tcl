# Electrical repair and detailed placement

source flow/ccl/setup.tcl
source flow/lib.tcl
source flow/ccl/repair.tcl
source flow/ccl/opening.tcl
load_stage stitch
set_routing_layers -signal $signal_layers

# Tie cells
# repair_tie_fanout gives every constant pin a tie cell of its own: 7,115 reset
# pins of flops without a reset and 1,300 BIST and delay pins at the macro pin
# edges took 8,514 cells. Ties within one 40 um square are then merged, up to
# the kit's fanout limit of 8, which keeps one cell in about eight.
proc share_tie_cells {master limit square} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($square * $dbu)}]
  array set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [$inst getLocation] x y
    lappend buckets([expr {$x / $step}],[expr {$y / $step}]) $inst
  }
  set removed 0
  foreach key [array names buckets] {
    set keeper ""
    set loads 0
    foreach inst $buckets($key) {
      set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
      set pins [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {$keeper eq "" || $loads + [llength $pins] > $limit} {
        set keeper $net
        set loads [llength $pins]
        continue
      }
      foreach pin $pins {
        $pin disconnect
        $pin connect $keeper
      }
      incr loads [llength $pins]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "share_tie_cells: $removed $master cells merged away"
}

repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]
share_tie_cells [lindex $tie_low 0] 8 40.0
share_tie_cells [lindex $tie_high 0] 8 40.0

# Nets from the east column to both channels
# A register in the east column (the merge unit's crossbar and fold side) that
# drives loads in channel A and in channel C has its Steiner tree's trunk across
# the middle band. repair_design put its wire buffers on that trunk, and every
# such net then crossed T1 and T2, where TopMetal1 is the only vertical layer:
# 328 of the 398 nets with loads in both channels come from the east column
# (run r17, global placement), and at global routing 400 to 500 nets took
# detours of up to 1.4 mm past the rows (runs r15 and r17). Each such net gets
# one buffer for the loads north of the middle band and one for those south of
# it, both in the east column beside the rows' east end, so that the driver's
# net stays in the east column and each channel's net stays in its channel.
proc split_east_nets {master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [macro_rows] rows_east row_buffer tables
  # The middle band runs from T2's back to T1's back. Loads inside it stay on
  # the driver's net, which reaches them along the band.
  set band_low 0
  set band_high 1e12
  foreach box $tables {
    if {[$box yMax] <= [$row_buffer yMin]} { set band_low [expr {max($band_low, [$box yMax])}] }
    if {[$box yMin] >= [$row_buffer yMax]} { set band_high [expr {min($band_high, [$box yMin])}] }
  }
  set buffer_master [[ord::get_db] findMaster $master]
  set buffer_x [expr {$rows_east + round(40 * $dbu)}]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set clock 0
    set north {}
    set south {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_x $x
      } elseif {[$iterm isInputSignal] && $x < $rows_east} {
        if {$y >= $band_high} { lappend north $iterm $y }
        if {$y < $band_low} { lappend south $iterm $y }
      }
    }
    if {$clock || $driver eq "" || $driver_x < $rows_east || ![llength $north] || ![llength $south]} continue
    if {[string match *lgcp* [[[$driver getInst] getMaster] getName]]} continue
    foreach side {north south} {
      set loads [set $side]
      set ys [lsort -integer [dict values $loads]]
      set y [lindex $ys [expr {[llength $ys] / 2}]]
      set buffer [odb::dbInst_create $block $buffer_master "split_${side}_$split"]
      set out [odb::dbNet_create $block "split_${side}_${split}_net"]
      foreach load [dict keys $loads] {
        $load disconnect
        $load connect $out
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
        if {[$iterm isOutputSignal]} { $iterm connect $out }
      }
      $buffer setLocation $buffer_x $y
      $buffer setPlacementStatus PLACED
    }
    incr split
  }
  puts "split_east_nets: $split nets from the east column split at the rows' east end"
}
split_east_nets sg13g2_buf_4
global_connect

# Port buffers and electrical repair
# The functional constraints hold test_mode and scan_en at 0, and buffer_ports and
# repair_design then leave their trees alone. They are released for the repair and
# held again for the report.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement

# Wires over 300 um are buffered near their drivers. Many complex gates of the kit
# (a221oi, o21ai and others) come in one weak size, and without the limit they
# drove the long nets of the table's forwarding select (1.1 ns on one gate).
repair_design -max_wire_length 300
set_case_analysis 0 [get_ports {test_mode scan_en}]

detailed_placement
estimate_parasitics -placement

# Setup repair
# repair_design builds its fanout trees from the smallest buffers, which leaves
# slow chains on wide nets. Rounds of sizing and rebuffering take them out.
repair_setup_rounds
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place 1
write_def $build/place.def
