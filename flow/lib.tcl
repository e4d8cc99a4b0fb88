# Shared procedures of the Tcl flow (OpenROAD)

proc read_platform {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::libs($corner) { read_liberty -corner $corner $lib }
  }
}

proc read_constraints {{mode func}} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc constraints/ccl_$mode.sdc
  source flow/ccl/parasitics.tcl
}

proc load_stage {stage {mode func}} {
  set_thread_count $::threads
  read_platform
  read_db $::build/$stage.odb
  read_constraints $mode
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}

# Cell count and areas, and with timing the slow corner's setup figures and worst paths
proc report_stage {stage {timing 0}} {
  set reports $::build/reports
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set summary [open $reports/$stage.summary w]
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "macro_area_um2 %.0f" $macro_area]
  set core [$block getCoreArea]
  if {[$core dx] > 0} {
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set die [$block getDieArea]
    puts $summary [format "die_um %.2f x %.2f" [$block dbuToMicrons [$die dx]] [$block dbuToMicrons [$die dy]]]
    puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  }
  if {$timing} {
    puts $summary [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $summary [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $reports/$stage.hold.rpt
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 > $reports/$stage.paths.rpt
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end > $reports/$stage.worst.rpt
  }
  close $summary
}

# repair_timing can string long runs of rebuffer cells on a side path and then
# give up on it. Every rebuffer that feeds only another rebuffer is taken out,
# together with that one.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads [$load getInst] }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        lappend chained [$inst getName] [[lindex $loads 0] getName]
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "remove_rebuffer_chains: [llength $chained] buffers"
  # remove_buffers with no argument would strip every buffer in the design.
  if {[llength $chained]} {
    remove_buffers {*}[lmap name $chained { get_cells $name }]
  }
}

# Clock arrival at a register or macro, from a hold check at one of its inputs.
# With scan_en held low a pin-edge flop has no other check before its macro is
# clocked, so the caller releases the mode's case analysis first.
proc clock_arrival {inst_name corner} {
  set pins [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"]
  foreach path_end [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 100 -endpoint_path_count 1] {
    if {[$path_end is_check] && ![$path_end is_path_delay] && ![$path_end is_gated_clock]} {
      return [sta::time_sta_ui [$path_end target_clk_delay]]
    }
  }
  return ""
}

# Registers on a macro's pins: the flops that its read data reach and the
# flops whose outputs reach its inputs, through any logic
proc macro_registers {inst} {
  set registers {}
  set work {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend work [list $net [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]]
  }
  array set seen {}
  while {[llength $work]} {
    lassign [lindex $work end] net direction
    set work [lreplace $work end end]
    if {[info exists seen([$net getId],$direction)] || [$net getITermCount] > 64} continue
    set seen([$net getId],$direction) 1
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
      if {$direction eq "forward" && ![$other isInputSignal]} continue
      if {$direction eq "backward" && ![$other isOutputSignal]} continue
      if {[regexp {^sg13g2_s?dfr} [[$cell getMaster] getName]]} {
        dict set registers [$cell getName] 1
        continue
      }
      foreach next [$cell getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} continue
        if {($direction eq "forward") == [$next isOutputSignal]} { lappend work [list $next_net $direction] }
      }
    }
  }
  return [dict keys $registers]
}

proc macro_register_arrival {inst {corner slow}} {
  set sum 0.0
  set count 0
  foreach name [macro_registers $inst] {
    set arrival [clock_arrival $name $corner]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Each macro's clock arrival against the mean of its own registers'
proc report_macro_clocks {stage} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set report [open $::build/reports/$stage.macro_clock.rpt w]
  puts $report [format "%-48s %-5s %9s %9s %9s" macro corner macro_ns regs_ns advance]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach corner $::corners {
      set macro [clock_arrival [$inst getName] $corner]
      set registers [macro_register_arrival $inst $corner]
      if {$macro eq "" || $registers eq ""} {
        puts $report [format "%-48s %-5s no timing check found" [$inst getName] $corner]
        continue
      }
      puts $report [format "%-48s %-5s %9.3f %9.3f %9.3f" [$inst getName] $corner $macro $registers [expr {$registers - $macro}]]
    }
  }
  close $report
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  puts [exec cat $::build/reports/$stage.macro_clock.rpt]
}

