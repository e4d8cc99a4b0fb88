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
  source $::platform_dir/setRC.tcl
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
