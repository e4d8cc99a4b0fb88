# Scan chain stitching by placement

source flow/ccl/setup.tcl
source flow/lib.tcl
load_stage global_place
set block [ord::get_db_block]

# Clock of each scan flop
# Clock gates pass their master clock, so a gated flop belongs to the port clock
# behind its gate. Nothing else may stand on a clock path before the tree is built.
proc clock_port {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set clock_input [[$driver getInst] findITerm CLK]
    if {$clock_input eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
      error "clock net [$net getName] is driven by [[$driver getInst] getName], which is no clock gate"
    }
    set net [$clock_input getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops $port $inst
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    error "[$inst getName] ($master) is a storage cell without scan"
  }
}

# Synchronizers
# A synchronizer is stitched as one unit, first stage then second stage, so its
# first stage feeds only its second stage and never ends a chain.
proc unit_location {unit} {
  return [[lindex $unit 0] getLocation]
}

proc make_units {insts} {
  set second_of {}
  foreach inst $insts {
    if {![string match *.first_stage* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "synchronizer first stage [$inst getName] does not feed one flop's D alone"
    }
    dict set second_of [$inst getName] [[lindex $loads 0] getInst]
  }
  set seconds [lmap name [dict keys $second_of] { [dict get $second_of $name] getName }]
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {$name in $seconds} continue
    if {[dict exists $second_of $name]} {
      lappend units [list $inst [dict get $second_of $name]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Chain order
# Each chain covers a vertical stripe of the die. It runs up the stripe's west
# half and down its east half in bands, so both ends sit near the scan pins on
# the south edge.
set band [expr {20 * [$block getDbUnitsPerMicron]}]

proc order_chain {units band} {
  set by_x [lsort -integer -index 0 [lmap unit $units { list [lindex [unit_location $unit] 0] $unit }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
  set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
  set keyed {}
  foreach unit $west {
    lassign [unit_location $unit] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set up [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set keyed {}
  foreach unit $east {
    lassign [unit_location $unit] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? $x : -$x}] $unit]
  }
  set down [lmap item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set chain [concat $up $down]

  # A synchronizer at the end swaps with the nearest plain flop before it
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[llength [lindex $chain $index]] == 1} break
  }
  if {$index < 0} {
    error "chain holds only synchronizers"
  }
  set last [lindex $chain end]
  lset chain end [lindex $chain $index]
  lset chain $index $last
  return $chain
}

# Chains 0 to 6 split the clk flops into stripes of equal length, chain 7 takes
# the apb_clk flops.
set core_units [make_units [dict get $flops clk]]
set bus_units [make_units [dict get $flops apb_clk]]
if {[llength [dict keys $flops]] != 2} {
  error "scan flops on clocks [dict keys $flops], expected clk and apb_clk"
}
set core_chains 7
set by_x [lsort -integer -index 0 [lmap unit $core_units { list [lindex [unit_location $unit] 0] $unit }]]
set core_flops 0
foreach unit $core_units { incr core_flops [llength $unit] }
set chains {}
set stripe {}
set count 0
foreach item $by_x {
  lappend stripe [lindex $item 1]
  incr count [llength [lindex $item 1]]
  if {$count >= ($core_flops * ([llength $chains] + 1)) / $core_chains && [llength $chains] < $core_chains - 1} {
    lappend chains [order_chain $stripe $band]
    set stripe {}
  }
}
lappend chains [order_chain $stripe $band]
lappend chains [order_chain $bus_units $band]

# Connections
# The scan outputs are tied low in the RTL: each leaves its tie net for the
# last flop of its chain.
set report [open $build/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  set flops_in_chain [concat {*}$chain]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $flops_in_chain {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      error "[$inst getName] has no output net"
    }
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[$tie_net getName] eq [$scan_out getName]} {
    $tie_net rename "scan_tie_low_$index"
  }
  puts $report [format "chain %d clock %s length %d first %s last %s" $index \
    [expr {$index < $core_chains ? "clk" : "apb_clk"}] [llength $flops_in_chain] \
    [[lindex $flops_in_chain 0] getName] [[lindex $flops_in_chain end] getName]]
  incr index
}
close $report

save_stage stitch
report_stage stitch
