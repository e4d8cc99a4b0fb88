# Hand-off views against the final layout (VIEWS_CHECK layout, or timing with VIEWS_MODE and VIEWS_CORNER)

source flow/ccl/setup.tcl
source flow/lib.tcl
source flow/ccl/view_corners.tcl
set_thread_count $threads
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set part $::env(VIEWS_CHECK)
set failures 0

proc judge {ok what} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} { incr ::failures }
}

proc finish {what} {
  if {$::failures} {
    puts "views check: $::failures failures in $what"
    exit 1
  }
  puts "views check: $what matches the final layout"
  exit 0
}

# A count and the first few items, or nothing
proc listed {items} {
  if {![llength $items]} { return "" }
  return " ([llength $items]: [join [lrange $items 0 4] {; }])"
}

proc readable {path} {
  if {[file readable $path]} { return 1 }
  judge 0 "$path readable"
  finish [file tail $path]
}

# Port table
# Edges are those of the specification, section Floorplan. The floorplan script
# places the west and east pins on Metal3 and the north and south pins on Metal2.
proc port_edge {name} {
  foreach {pattern edge} {s_axis_* west m_axis_* east apb_* north clk south rst_n south test_mode south
                          scan_en south scan_in* south scan_out* south} {
    if {[string match $pattern $name]} { return $edge }
  }
  return ""
}
array set edge_layer {west Metal3 east Metal3 north Metal2 south Metal2}

if {$part eq "layout"} {
  set lef_file $views/ccl_top.lef
  readable $lef_file
  read_db $build/final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]

  # LEF text
  # write_abstract_lef puts one statement on each line, so pins, their
  # shapes and the obstructions are read line by line.
  set size {}
  set pins {}
  set obstructions {}
  set top_metal2 {}
  set section ""
  set source [open $lef_file]
  while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {[regexp {TopMetal2|TopVia2} $line]} { lappend top_metal2 $line }
    if {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^PIN (\S+)} $line -> pin]} {
      set section pin
      dict set pins $pin {direction "" use "" shapes {}}
    } elseif {[regexp {^OBS} $line]} {
      set section obstruction
    } elseif {[regexp {^END (\S+)} $line -> name] && $section eq "pin" && $name eq $pin} {
      set section ""
    } elseif {$line eq "END"} {
      if {$section eq "obstruction"} { set section "" }
    } elseif {[regexp {^DIRECTION (\S+) ;} $line -> direction] && $section eq "pin"} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^USE (\S+) ;} $line -> use] && $section eq "pin"} {
      dict set pins $pin use $use
    } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
      set current_layer $layer
    } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      if {$section eq "pin"} {
        dict with pins $pin { lappend shapes [list $current_layer $x0 $y0 $x1 $y1] }
      } elseif {$section eq "obstruction"} {
        dict lappend obstructions $current_layer [list $x0 $y0 $x1 $y1]
      }
    }
  }
  close $source

  # Outline
  # The frozen outline is that of the specification, section Outline.
  set frozen {2254.56 1504.44}
  judge [expr {$size eq $frozen}] "abstract size [join $size { x }] um equals the frozen outline [join $frozen { x }] um"
  judge [expr {[llength $size] == 2 && abs([lindex $size 0] - $die_width) < 0.001 && abs([lindex $size 1] - $die_height) < 0.001}] \
    "abstract size equals the final die [format "%.2f x %.2f" $die_width $die_height] um"

  # Signal pins
  set signal_ports 0
  set misplaced {}
  set mismatched {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [$bterm getName]
    set edge [port_edge $name]
    if {![dict exists $pins $name]} {
      lappend misplaced "$name missing"
      continue
    }
    set shapes [dict get $pins $name shapes]
    set expected_direction [string toupper [$bterm getIoType]]
    if {[dict get $pins $name direction] ne $expected_direction} {
      lappend mismatched "$name [dict get $pins $name direction], not $expected_direction"
    }
    if {[llength $shapes] != 1} {
      lappend misplaced "$name has [llength $shapes] shapes"
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set on_edge [switch $edge {
      west { expr {$x0 == 0} }
      east { expr {abs($x1 - [lindex $size 0]) < 0.001} }
      south { expr {$y0 == 0} }
      north { expr {abs($y1 - [lindex $size 1]) < 0.001} }
      default { expr 0 }
    }]
    if {$edge eq "" || !$on_edge || $layer ne $edge_layer($edge)} {
      lappend misplaced "$name on $layer at ($x0 $y0 $x1 $y1), not on the $edge edge on [expr {$edge eq "" ? "?" : $edge_layer($edge)}]"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set database [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]]
    foreach a [lindex $shapes 0] b $database {
      if {[string is double $a] ? abs($a - $b) > 0.001 : $a ne $b} {
        lappend mismatched "$name at ($layer $x0 $y0 $x1 $y1) in the abstract and ($database) in the layout"
        break
      }
    }
  }
  set extra {}
  dict for {name pin} $pins {
    if {[dict get $pin use] ni {POWER GROUND} && [$block findBTerm $name] eq "NULL"} { lappend extra $name }
  }
  judge [expr {$signal_ports == 207 && [llength $extra] == 0}] \
    "abstract has the 207 signal pins of the port table and no other ($signal_ports ports in the layout)[listed $extra]"
  judge [expr {[llength $misplaced] == 0}] "every signal pin on its edge and layer[listed $misplaced]"
  judge [expr {[llength $mismatched] == 0}] "every signal pin has the layout's shape and direction[listed $mismatched]"

  # Supply pins
  foreach {net use} {VDD POWER VSS GROUND} {
    set bterm [$block findBTerm $net]
    set expected 0
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] { incr expected [llength [$bpin getBoxes]] }
    }
    set shapes [expr {[dict exists $pins $net] ? [dict get $pins $net shapes] : {}}]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    judge [expr {[dict exists $pins $net] && [dict get $pins $net use] eq $use && $layers eq "TopMetal1" && [llength $shapes] == $expected && $expected > 0}] \
      "$net is a $use pin of [llength $shapes] TopMetal1 shapes, as in the layout ($expected; layers $layers)"
  }

  # Obstructions
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set covers [expr {[llength $boxes] > 0}]
    if {$covers} {
      set covers [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] == 0 &&
                        [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] == 0 &&
                        abs([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] - $die_width) < 0.001 &&
                        abs([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] - $die_height) < 0.001}]
    }
    judge $covers "obstruction on $layer spans the outline ([llength $boxes] rectangles)"
  }
  judge [expr {[llength $top_metal2] == 0}] "no TopMetal2 or TopVia2 in the abstract ([llength $top_metal2] lines)"
  finish $lef_file
}

# Timing models
# The model and the block's own timing are both taken at the clock port, with
# no input driver, no OCV derate and no clock uncertainty, which the chip's own
# analysis adds. Each port's data is put at the clock edge (delay 0 against its
# clock), so a setup figure is the period less the slack and a hold figure the
# negated slack. A clock-to-output figure is read at the check's own load.
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set model_file $views/ccl_top_${mode}_$corner.lib
set spef_file $views/ccl_top_$corner.spef
set tolerance_ns 0.020
set tolerance_ratio 0.05
set load_pf 0.010
set label "$mode $corner"
lassign $view_corner($corner) cell_view sram_view
if {$cell_view ne $sram_view} { set label "$mode $corner (estimate: SRAMs at $sram_view)" }
readable $model_file
readable $spef_file

# Model text
# write_timing_model puts one attribute on each line. Each arc is stored as
# {port clock type edge} with a value, or with load and delay lists for outputs.
set model {}
set model_pins {}
set model_header {}
set source [open $model_file]
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {[regexp {^(nom_voltage|nom_temperature)\s*:\s*(\S+);} $line -> key value]} {
    dict set model_header $key $value
  } elseif {[regexp {^cell \("([^"]+)"\)} $line -> cell]} {
    dict set model_header cell $cell
  } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
    dict set model_pins $pin ""
  } elseif {[regexp {^bus\(} $line]} {
    unset -nocomplain pin
  } elseif {[regexp {^timing\(\)} $line]} {
    set clock ""
    set type ""
  } elseif {[regexp {^direction : (\w+);} $line -> direction] && [info exists pin]} {
    dict set model_pins $pin $direction
  } elseif {[regexp {^related_pin : "([^"]+)";} $line -> related]} {
    set clock $related
  } elseif {[regexp {^timing_type : (\w+);} $line -> timing_type]} {
    set type $timing_type
  } elseif {[regexp {^(rise|fall)_constraint\(} $line -> edge] || [regexp {^cell_(rise|fall)\(} $line -> edge]} {
    set table [list $pin $clock $type $edge]
  } elseif {[regexp {^(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {[regexp {^index_1\("([^"]+)"\)} $line -> values]} {
    set index [lmap value [split $values ,] { string trim $value }]
  } elseif {[regexp {^values\("([^"]+)"\)} $line -> values] && [info exists table] && $table ne ""} {
    set values [lmap value [split $values ,] { string trim $value }]
    if {[llength $values] == 1} {
      dict set model $table $values
    } else {
      dict set model $table [list $index $values]
    }
    set table ""
  }
}
close $source

# Delay of an output table at a load, linear between its points
proc at_load {table load} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Final layout at the corner
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $build/final.odb
set block [ord::get_db_block]

lassign [split [lindex $view_corner($corner) 0] _] process voltage temperature
set expected_voltage [string map {p . V ""} $voltage]
set expected_temperature [string map {m - C ""} $temperature]
judge [expr {[dict exists $model_header cell] && [dict get $model_header cell] eq "ccl_top" &&
             [dict exists $model_header nom_voltage] && abs([dict get $model_header nom_voltage] - $expected_voltage) < 1e-6 &&
             [dict exists $model_header nom_temperature] && abs([dict get $model_header nom_temperature] - $expected_temperature) < 1e-6}] \
  "$label: model is cell ccl_top at $expected_voltage V and $expected_temperature C ($model_header)"

set ports {}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  dict set ports $name [string tolower [$bterm getIoType]]
  if {![dict exists $model_pins $name] || [dict get $model_pins $name] ne [dict get $ports $name]} { lappend wrong $name }
}
judge [expr {[llength $wrong] == 0}] "$label: model has every port of the layout with its direction[listed $wrong]"

# Constraints as the model was written, but without reference pins
# With the tree marked unbuilt, at_mean_arrival gives bare clocks, so every
# port delay below can be replaced. The tree is propagated afterwards.
set ::clock_tree_built 0
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc constraints/ccl_$mode.sdc
set_propagated_clock [all_clocks]
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load $load_pf [all_outputs]

# The resets' set_max_delay from the pin has no Liberty form, and the model
# gives the recovery check against the clock instead, so the bound is taken
# out here too.
unset_path_exceptions -setup -from [get_ports {rst_n apb_rst_n}]

# A load set after the parasitics is timed wrongly, so they come last.
read_spef $spef_file

# Each port's clock, from the model or else from the constraints
proc worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set clock [$end target_clk]
      set worst [list $slack [expr {$clock eq "NULL" ? "" : [sta::get_name $clock]}]]
    }
  }
  return $worst
}
set clocks {}
dict for {key value} $model {
  if {[lindex $key 1] ne ""} { dict set clocks [lindex $key 0] [lindex $key 1] }
}
dict for {name direction} $ports {
  if {[dict exists $clocks $name] || $name in {clk apb_clk}} continue
  set end [worst [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $name] -path_delay min_max]
  if {$end ne "" && [lindex $end 1] ne ""} { dict set clocks $name [lindex $end 1] }
}
dict for {name clock} $clocks {
  if {[dict get $ports $name] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

# Own figures and the model's, arc by arc
set compared 0
set worst_difference {0 ""}
set misses {}
set kinds {}
dict for {name clock} $clocks {
  set direction [dict get $ports $name]
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set setup [worst -${edge}_from [get_ports $name] -path_delay max]
      set hold [worst -${edge}_from [get_ports $name] -path_delay min]
      set own [list setup setup_rising [expr {$setup eq "" ? "" : $period - [sta::time_sta_ui [lindex $setup 0]]}] \
                    hold hold_rising [expr {$hold eq "" ? "" : -[sta::time_sta_ui [lindex $hold 0]]}]]
    } else {
      set late [worst -${edge}_to [get_ports $name] -path_delay max]
      set early [worst -${edge}_to [get_ports $name] -path_delay min]
      set own [list "late output" rising_edge [expr {$late eq "" ? "" : $period - [sta::time_sta_ui [lindex $late 0]]}] \
                    "early output" rising_edge [expr {$early eq "" ? "" : [sta::time_sta_ui [lindex $early 0]]}]]
    }
    foreach {what type figure} $own {
      set key [list $name $clock $type $edge]
      set value [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
      if {[llength $value] == 2} { set value [at_load $value $load_pf] }
      if {$value eq "" && $figure eq ""} continue
      set kind "[expr {$direction eq "input" ? "inputs" : "outputs"}] on $clock"
      dict incr kinds $kind
      incr compared
      if {$value eq "" || $figure eq ""} {
        lappend misses [format "%s %s %s against %s: model %s, own %s" $name $what $edge $clock \
                          [expr {$value eq "" ? "none" : [format %.3f $value]}] [expr {$figure eq "" ? "none" : [format %.3f $figure]}]]
        continue
      }
      set difference [expr {abs($value - $figure)}]
      if {$difference > max($tolerance_ns, $tolerance_ratio * abs($figure))} {
        lappend misses [format "%s %s %s against %s: model %.3f ns, own %.3f ns" $name $what $edge $clock $value $figure]
      }
      if {$difference > [lindex $worst_difference 0]} {
        set worst_difference [list $difference "$name $what $edge"]
      }
    }
  }
}
set unconstrained [lsort -dictionary [lmap name [dict keys $ports] { if {[dict exists $clocks $name] || $name in {clk apb_clk}} continue; set name }]]
foreach miss [lrange $misses 0 19] { puts "FAIL $label: $miss" }
judge [expr {$compared > 0 && [llength $misses] == 0}] [format "%s: %d figures within 20 ps or 5%% of the block's own timing (%s), worst difference %.1f ps at %s" \
  $label $compared [join [lmap {kind count} $kinds { format "%s %d" $kind $count }] ", "] [expr {1000 * [lindex $worst_difference 0]}] [lindex $worst_difference 1]]
puts "NOTE $label: [llength $unconstrained] ports have no arc in the model and none in own timing: [join $unconstrained { }]"
finish $model_file
