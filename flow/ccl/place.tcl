# Electrical repair and detailed placement

source flow/ccl/setup.tcl
source flow/lib.tcl
source flow/ccl/repair.tcl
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
