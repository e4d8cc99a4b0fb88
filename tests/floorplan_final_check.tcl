# Scan chains, unit regions and top layers of the final layout (FLOORPLAN_DB, default the final database)

source flow/ccl/setup.tcl
source flow/lib.tcl
set_thread_count $threads
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/final.odb"}]
if {![file exists $database]} {
  puts "FAIL database $database readable"
  exit 1
}
read_platform
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc judge {ok what} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} { incr ::failures }
}

# Cells that pass a signal or a clock from one pin to their output
proc passes {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern input} {sg13g2_buf_* A sg13g2_dlygate* A sg13g2_inv_* A sg13g2_slgcp_* CLK} {
    if {[string match $pattern $master]} { return $input }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Port clock of a register, through tree buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input [passes [$driver getInst]]
    if {$input eq ""} { return "" }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return ""
}

# Scan pins and ports fed from a net, through buffers and delay cells
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[passes $inst] eq [[$iterm getMTerm] getName] && ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $found
}

# Chains
# Each chain is followed from its scan_in pin, flop by flop through SCD and Q,
# and must end on its own scan_out pin.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
set core_chains 7
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain < $core_chains ? "clk" : "apb_clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    judge 0 "chain $chain has connected scan_in and scan_out ports"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set clocks {}
  set fault ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne [$scan_out getName]} { set fault "ends on [$load getName]" }
      break
    }
    set name [$load getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      set fault "reaches $name twice or from another chain"
      break
    }
    dict set scan_flops $name 1
    lappend flops $load
    dict incr clocks [clock_port [[$load findITerm CLK] getNet]]
    set net [[$load findITerm Q] getNet]
    if {$net eq "NULL"} {
      set fault "$name drives nothing"
      break
    }
  }
  incr chained [llength $flops]
  judge [expr {$fault eq ""}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through [llength $flops] flops[expr {$fault eq "" ? "" : " ($fault)"}]"
  judge [expr {[dict keys $clocks] eq [list $expected]}] "chain $chain holds only $expected flops ($clocks)"
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "nothing"}]
  judge [expr {[llength $flops] && ![string match *.first_stage* $last]}] "chain $chain ends on $last, no synchronizer first stage"
}
judge [expr {$chained == [dict size $scan_flops]}] "every scan flop in a chain ($chained of [dict size $scan_flops])"

# Port net names
# A net left with a port's name after the port moved to another net is
# merged with the port when the netlist is written.
set misnamed {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} { lappend misnamed [$bterm getName] }
}
judge [expr {[llength $misnamed] == 0}] "no net named after a port it does not connect ([llength $misnamed]: [lrange $misnamed 0 3])"

# Signal routing
# Routed wires are read segment by segment. A via counts on the upper of its
# two metals.
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set top_metal2 [$tech findLayer TopMetal2]
set decoder [odb::dbWireDecoder]
set high_nets {}
set wire_shapes 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [$via getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      dict set high_nets [$net getName] 1
    }
    if {$layer eq $top_metal2} { incr wire_shapes }
  }
}
judge [expr {$routed > 0}] "routed signal nets present ($routed)"
judge [expr {[dict size $high_nets] == 0}] \
  "no signal routing above $top_routing_layer ([dict size $high_nets] nets: [lrange [dict keys $high_nets] 0 3])"

# TopMetal2
# Special wires, pins, obstructions and the masters of every placed cell count
# as well, so the kit's TM2.bR spacing has nothing to act on.
set special_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {$via ne "NULL" && [$via getTopLayer] eq $top_metal2} { incr special_shapes }
      } elseif {[$box getTechLayer] eq $top_metal2} {
        incr special_shapes
      }
    }
  }
}
set pin_shapes 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} { incr pin_shapes }
    }
  }
}
set obstruction_shapes 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_metal2} { incr obstruction_shapes }
}
set master_shapes 0
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getMaster] 1 }
foreach master [dict keys $masters] {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $top_metal2} { incr master_shapes }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $top_metal2} { incr master_shapes }
      }
    }
  }
}
set shapes [expr {$wire_shapes + $special_shapes + $pin_shapes + $obstruction_shapes + $master_shapes}]
judge [expr {$shapes == 0}] "no shape on TopMetal2, $shapes found (signal $wire_shapes, special $special_shapes,\
 pins $pin_shapes, obstructions $obstruction_shapes, cell masters $master_shapes)"

# Unit regions
source tests/unit_regions.tcl
check_unit_regions

if {$failures} {
  puts "final layout check: $failures failures on $database"
  exit 1
}
puts "final layout check: all targets met on $database"
