# Timing and electrical ECO on the routed block

source flow/ccl/setup.tcl
source flow/lib.tcl
source flow/ccl/violations.tcl
source flow/ccl/reroute.tcl
set ::clock_tree_built 1

# Pass
# A session holds one mode's constraints, so the functional pass repairs the
# routed block and the shift pass its result. Extraction can rewrite a net's wires
# with a diagonal step to a pin, which the detailed router refuses (DRT-1010).
# So the start pass extracts the routed block in a session of its own, and every
# pass saves its result before it extracts it for the next.
set pass $::env(ECO_PASS)
array set pass_input {start cleanup func cleanup shift eco_func}
array set pass_output {start cleanup func eco_func shift eco}
array set pass_mode {start func func func shift shift}
set input $pass_input($pass)
set output $pass_output($pass)
set mode $pass_mode($pass)
set reports $build/reports/eco.$mode
# The constraints are read once the routed wires' parasitics are in, below.
set_thread_count $threads
read_platform
read_db $build/$input.odb
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
proc extract {database} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/$database.spef
}
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, so each corner reads a copy scaled the same way.
proc read_corner_spefs {database} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::build/$database.spef > $::build/${database}_$corner.spef
    read_spef -corner $corner $::build/${database}_$corner.spef
  }
}
if {$pass eq "start"} {
  extract $input
  exit
}

# Router violations of the input
# The cleanup stage and each pass of this stage write the list of router
# violations of their result beside its database.
proc violations_file {database} {
  return $::build/reports/$database.violations.rpt
}
set input_violations [read_violations [violations_file $input]]
puts "eco: [llength $input_violations] router violations in $input.odb"
read_corner_spefs $input
# The port budgets count from the register whose clock arrival lies nearest
# the mean, and the constraints pick that register once, when they are read.
# Read before the parasitics, they picked one that the extracted wires clock
# 0.6 ns late at slow: m_axis_tready's hold path then read +0.38 ns where
# sign-off, which picks with its extracted wires, reads -0.24 ns (run r32's
# final database timed in both orders). So they come after the parasitics.
read_constraints $mode
remove_fillers

# Setup, hold and electrical figures, one row for each corner
proc corner_figures {database} {
  set rows {}
  foreach corner $::corners {
    set row [list $database $corner]
    foreach {check side} {-max_delay max -min_delay min} {
      set worst [sta::worst_slack_scene $corner $side]
      if {$worst > 1.0} {
        error "eco: no $side path is timed at the $corner corner"
      }
      tee -quiet -variable text [list report_check_types -scenes $corner $check -violators -format end]
      lappend row [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]] \
        [regexp -all {VIOLATED} $text]
    }
    foreach check {-max_slew -max_capacitance -max_fanout} {
      tee -quiet -variable text [list report_check_types -scenes $corner $check -violators]
      lappend row [regexp -all {VIOLATED} $text]
    }
    lappend rows $row
  }
  return $rows
}

# Detailed routing
# The router can stop on a pin without an access point (DRT-1231), also on a net
# that the ECO left alone, or end a few violations short after its last
# iteration. The nets named in either case lose their wires and are routed
# again, up to three attempts in all. A violation that the input had already,
# the same in type, sources, box and layer, is the routing stage's and not
# this stage's: its nets are not routed again for it, since the full router
# did not clear it, and it does not count as new. Taking the wires off the
# nets near a violation as well did not help (run r41c, 10 and 30 um), so
# each attempt takes them off the named nets alone (reroute.tcl, reach 0).
# route_changes returns the router's count and the count of new violations.
proc route_changes {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {tee -variable log [list detailed_route -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1 -output_drc $drc_report]} message]} {
      set violations [drt::detailed_route_num_drvs]
      set new [new_violations [read_violations $drc_report] $::input_violations]
      set ::last_drc_report $drc_report
      if {![llength $new] || $attempt == 3} {
        return [list $violations [llength $new]]
      }
      set nets [nets_near $new 0]
      if {![dict size $nets]} {
        return [list $violations [llength $new]]
      }
      set reason "[llength $new] new violations"
    } else {
      set nets {}
      foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $log] {
        foreach word [regexp -all -inline {\S+} $line] {
          set word [string trim $word ".,:;()'\""]
          foreach name [list $word [string map {[ \\[ ] \\]} $word]] {
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
            set net [$block findNet $name]
            if {$net ne "NULL"} { dict set nets [$net getName] $net }
          }
        }
      }
      if {![dict size $nets]} {
        error "eco: detailed routing stopped: $message"
      }
      set reason DRT-1231
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::unreachable [$net getName]
    }
    puts "eco: routing [dict size $nets] nets again after $reason"
  }
  error "eco: detailed routing stopped on DRT-1231 in three attempts"
}

# Drivers near their load limit
# Sign-off's extraction and the one here differ by a few tenths of a percent
# on single nets, in both directions: sign-off read 64.32 fF on a table
# word's A_DOUT[23] (release 1.0, run r34) and 64.8 fF on the row buffer's
# B_DOUT[2] (run r39) against the SRAM views' 64 fF, and 300.3 fF on a
# logic cell's output against 300 fF (run r41), all passed by this stage.
# So every output whose extracted load at slow lies within load_margin of
# its limit is found here, on the routed wires, and gets a buffer beside its
# driver below. The check reports in fF, with two decimals.
set load_margin 0.05
set near_limit {}
if {$mode eq "func"} {
  set_cmd_units -capacitance fF
  set keys(-scenes) slow
  tee -quiet -variable text [list sta::report_capacitance_checks NULL 1000 0 0 [sta::parse_scenes_or_all keys] max]
  set_cmd_units -capacitance pF
  set rows [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $text]
  if {![llength $rows]} { error "eco: the load check listed no pin" }
  foreach {line name limit load} $rows {
    if {$load <= (1.0 - $load_margin) * $limit} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "eco: no pin $name in the load check" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict set near_limit [[sta::sta_to_db_net $net] getName] $load
  }
  puts [format "eco: %d drivers within %.0f%% of their load limit at slow" [dict size $near_limit] [expr {100 * $load_margin}]]
}

set before [corner_figures $input]
set misses 0
foreach row $before {
  lassign $row database corner setup_wns setup_tns setup_fails hold_wns hold_tns hold_fails slew cap fanout
  incr misses [expr {$setup_fails + $hold_fails + $slew + $cap + $fanout}]
}
# The routing stage leaves antenna repair to this stage, so that the diodes and
# the repair's cells are routed in one run of the router.
set antennas_before [check_antennas -report_file $reports.antenna0.rpt]
puts "eco: $antennas_before antenna violations in $input.odb"

set unreachable {}
set applied 1
if {$misses == 0 && $antennas_before == 0} {
  save_stage $output
  file copy -force $build/$input.spef $build/$output.spef
  file copy -force [violations_file $input] [violations_file $output]
  set after {}
  set summary [list "nothing to repair, $input.odb passed on unchanged"]
} else {
  # Cells and pins before the repair
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }

  # Antenna diodes on the routed input, placed beside the pins they protect;
  # their nets count as changed below and are routed with the repair's.
  if {$antennas_before} {
    repair_antennas
  }

  # Repair
  # Setup is repaired by sizing alone, while every net is routed, because the
  # resizer then keeps a resized net's extracted parasitics; no pin is swapped and
  # no buffer added for setup. With sizing, pin swaps and buffers, 1,831 nets were
  # routed again and the router stalled in the band west of the merge region
  # between rows T1 and T2, where r23's wires fill every vertical layer (1,482
  # violations after nine iterations, run r30a). The cells in that band keep
  # their size: with them left alone, the violations after the third iteration
  # fell from 2,318 to 399 (r30d). Setup keeps 50 ps of margin for the change to
  # sign-off's extraction. Electrical and hold repair follow, on placement
  # estimates for the nets they add. No buffer is removed, since the incremental
  # global router fails on a merged net whose route it restored from the guides
  # (GRT-0703).
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap v {1600 650 2000 1150} {expr {round($v * $dbu)}}] x0 y0 x1 y1
  set kept_size {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      $inst setDoNotTouch 1
      lappend kept_size $inst
    }
  }
  puts "eco: [llength $kept_size] cells in the band west of the merge region keep their size"
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup" -skip_pin_swap
  foreach inst $kept_size {
    $inst setDoNotTouch 0
  }
  est::set_parasitics_src placement
  repair_design
  repair_timing -hold -hold_margin $hold_margin

  # Drivers still over a limit
  # repair_design judges a net by its Steiner estimate, which can be far under the
  # extracted load of a detoured wire. Such a net gets a buffer beside its driver,
  # and a macro input over its slew limit gets one beside the macro.
  set drive_buffer sg13g2_buf_4
  set buffered {}
  foreach corner $corners {
    tee -quiet -variable text [list report_check_types -scenes $corner -max_slew -max_capacitance -violators]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] && [get_property $pin direction] eq "input"} {
        if {[dict exists $buffered $name]} continue
        dict set buffered $name 1
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $drive_buffer -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
          -buffer_name eco_macro_drive -net_name eco_macro_drive_net
        continue
      }
      set dbnet [sta::sta_to_db_net $net]
      if {[dict exists $buffered [$dbnet getName]]} continue
      set driver ""
      foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} continue
      dict set buffered [$dbnet getName] 1
      lassign [$driver getAvgXY] found x y
      insert_buffer -buffer_cell $drive_buffer -net $net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_drive -net_name eco_drive_net
    }
  }
  foreach name [dict keys $near_limit] {
    if {[dict exists $buffered $name]} continue
    set dbnet [$block findNet $name]
    set driver ""
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    dict set buffered $name 1
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $drive_buffer -net [get_nets [string map {\\ {}} $name]] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_drive -net_name eco_drive_net
  }
  puts "eco: [dict size $buffered] drivers buffered"

  # Legalization of new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets with new, lost or swapped pins, or with a changed cell
  set changed {}
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[dict get $cells $name] eq $now} {
      continue
    } elseif {[lindex [dict get $cells $name] 0] ne [lindex $now 0]} {
      incr resized
    } else {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
      dict set changed $name $net
    }
  }
  set guides {}
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set guides [$net getName] [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
    }]
  }
  puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $changed] nets routed again"

  # Guides
  # The incremental global route can take a net across a macro through the gaps
  # between its Metal4 shapes, where the router then spends hours on a few hundred
  # violations. So a changed net keeps the guides that it was routed in while each
  # of its pins lies within 20 um of them, and the router extends them to the pins.
  global_route -end_incremental
  set reach [expr {20 * $dbu}]
  set kept 0
  dict for {name boxes} $guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength $boxes]} continue
    set covered 1
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set near 0
      foreach box $boxes {
        lassign $box layer via x0 y0 x1 y1
        set dx [expr {max(0, $x0 - [$pin xMax], [$pin xMin] - $x1)}]
        set dy [expr {max(0, $y0 - [$pin yMax], [$pin yMin] - $y1)}]
        if {$dx + $dy <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        set covered 0
        break
      }
    }
    if {!$covered} continue
    $net clearGuides
    foreach box $boxes {
      lassign $box layer via x0 y0 x1 y1 congested term jumper
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
    incr kept
  }
  puts "eco: $kept nets keep their guides"

  # Routing
  lassign [route_changes $reports.drc.rpt] violations new

  # Antennas left after the routing, from the repair's new wires
  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $reports.antenna$round.rpt]} break
    repair_antennas
    lassign [route_changes $reports.drc$round.rpt] violations new
  }
  set work [list "cells: $added added, $resized resized, $moved moved, $removed removed" \
    "nets routed again: [dict size $changed], $kept of them in their own guides, and [llength $unreachable] again after DRT-1231 or remaining violations" \
    "router violations: $violations, of them $new not in $input.odb (which had [llength $input_violations])"]
  if {$new} {
    # A repair that the router cannot finish without new violations is dropped,
    # and the routed input goes on unchanged, so that the block keeps the
    # routing stage's route. The report and the make log say so, and the
    # misses stay for sign-off.
    set applied 0
    file copy -force $build/$input.odb $build/$output.odb
    file copy -force $build/$input.spef $build/$output.spef
    file copy -force [violations_file $input] [violations_file $output]
    set after {}
    set summary [concat [list "ECO NOT APPLIED: the router left $new violations that $input.odb did not have after three attempts, so $output.odb is $input.odb unchanged"] $work]
  } else {
    set antennas [check_antennas -report_file $reports.antenna.rpt]
    save_stage $output
    file copy -force $::last_drc_report [violations_file $output]

    extract $output
    read_corner_spefs $output
    set after [corner_figures $output]
    set summary [concat $work [list "antenna violations: $antennas"]]
  }
}

# Figures
set report [open $reports.rpt w]
puts $report "ECO in mode $mode on $input.odb, parasitics extracted from the routed wires at each corner"
puts $report ""
puts $report [format "%-14s %-6s %10s %10s %6s %10s %10s %6s %6s %6s %6s" database corner setup_wns setup_tns fails \
  hold_wns hold_tns fails slew cap fanout]
foreach row [concat $before $after] {
  puts $report [format "%-14s %-6s %10.3f %10.3f %6d %10.3f %10.3f %6d %6d %6d %6d" {*}$row]
}
puts $report ""
foreach line $summary {
  puts $report $line
}
close $report
if {$applied} {
  report_stage eco.$mode 1
} else {
  puts [lindex $summary 0]
}
