# Hand-off views of the final database (VIEWS_STEP, VIEWS_MODE, VIEWS_CORNER)

source flow/ccl/setup.tcl
source flow/lib.tcl
source flow/ccl/view_corners.tcl
set_thread_count $threads
set views $build/views
file mkdir $views
set step $::env(VIEWS_STEP)
if {$step ni {layout parasitics sdc model}} {
  error "VIEWS_STEP is $step, not one of layout, parasitics, sdc, model"
}

# Abstract and netlists
if {$step eq "layout"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_db $build/final.odb

  # Each layer that the block uses is blocked over the whole outline, so the
  # chip can route across the block on TopMetal2 only.
  write_abstract_lef -bloat_occupied_layers $views/ccl_top.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/ccl_top.v
  write_verilog -include_pwr_gnd $views/ccl_top_power.v
}

# Parasitics of one corner
if {$step eq "parasitics"} {
  set corner $::env(VIEWS_CORNER)
  set scale [lindex $view_corner($corner) 2]
  set source [open $build/final.spef]
  set target [open $views/ccl_top_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.]+) PF$} $line -> unit]} {
      puts $target "*C_UNIT [format %g [expr {$unit * $scale}]] PF"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    file delete $views/ccl_top_$corner.spef
    error "no *C_UNIT line in the header of $build/final.spef"
  }
}

# Constraints of one mode as the final database reads them
# Both sign-off corners are loaded, so that each port's reference register is
# the one nearest the mean clock arrival at either corner.
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  read_platform
  read_db $build/final.odb
  read_spef -corner slow $views/ccl_top_slow_1p08V_125C.spef
  read_spef -corner fast $views/ccl_top_fast_1p32V_m40C.spef
  set ::clock_tree_built 1
  read_sdc constraints/ccl_$mode.sdc
  write_sdc -no_timestamp $views/ccl_top_$mode.sdc
}

# Timing model of one mode at one corner
# A session holds one corner only, because with several loaded the fast model
# takes the slow corner's clock to output.
if {$step eq "model"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  foreach lib [corner_libs $corner] { read_liberty $lib }
  read_db $build/final.odb
  set ::clock_tree_built 1

  # write_timing_model counts the clock port's driving cell into every arc, and
  # the chip brings its own driver, so set_driving_cell is skipped here.
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  read_sdc constraints/ccl_$mode.sdc

  # The SDC's output load is timed wrongly if it comes after the parasitics.
  read_spef $views/ccl_top_$corner.spef

  write_timing_model -library_name ccl_top_${mode}_$corner -cell_name ccl_top $views/ccl_top_${mode}_$corner.lib
}
