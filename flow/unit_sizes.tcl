# Cells and area per unit of ccl_top on IHP SG13G2 (yosys -c flow/unit_sizes.tcl)

yosys -import
package require json
source flow/ccl/setup.tcl
set work $build/unit_sizes
file mkdir $work

# Kit cells and SRAM macros
read_liberty -lib -overwrite -setattr blackbox $synthesis_lib
foreach master $macro_masters {
  read_liberty -lib -overwrite -setattr blackbox [sram_view $master lib $sram_corner(slow)]
}

# Elaboration
read_slang --keep-hierarchy --top $design {*}$rtl_files
hierarchy -check -top $design

# Kept modules
# The units that synth.tcl keeps until mapping, plus ccl_fold, so that the fold
# control can be told apart from the merge engines. That boundary adds about 30
# cells to the flat netlist of make synth.
set kept {ccl_tap ccl_pe ccl_table ccl_sequencer ccl_merge ccl_fold ccl_xbar ccl_format ccl_regs ccl_cdc}
foreach module $kept {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# Synthesis and mapping as in synth.tcl
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty $synthesis_lib {*}$dont_use
opt

setundef -zero
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $synthesis_lib {*}$dont_use -constr $work/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# One flat netlist, as make synth writes it
# Flattening prefixes every cell with the path of its unit instance. Logic cells
# get names of the form $flatten\u_pe[0].u_pe.\u_table.$abc$..., and flops keep
# the register names given above.
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped

# Cell types and their areas
set stat_libs [list -liberty $synthesis_lib]
foreach master $macro_masters { lappend stat_libs -liberty [sram_view $master lib $sram_corner(slow)] }
tee -q -o $work/types.json stat -json {*}$stat_libs
set file [open $work/types.json]
set top_stat [dict get [::json::json2dict [read $file]] modules \\$design]
close $file

# Units, by instance path
# A cell belongs to the first unit whose pattern matches its path, so the top
# level, which takes the rest, comes last.
set units {
  {tap front end}                    {^(u_tap\[\d\]\.u_tap)\.}
  {labelling PE with merge queue}    {^(u_pe\[\d\]\.u_pe)\.(?!u_table\.)}
  {table controller}                 {^(u_pe\[\d\]\.u_pe\.u_table)\.}
  {merge unit}                       {^(u_merge)\.(?!u_fold\.|u_xbar\.)}
  {crossbar}                         {^(u_merge\.u_xbar)\.}
  {fold control}                     {^(u_merge\.u_fold)\.}
  {output formatter}                 {^(u_format)\.}
  {register file and crossings}      {^(u_regs|u_cdc)\.}
  {line and frame sequencer}         {^(u_sequencer)\.}
  {top level}                        {^()}
}
foreach {unit pattern} $units {
  foreach figure {cells buffers flops area scan_area} { set total($unit,$figure) 0 }
  set paths($unit) {}
}

# Scan twins
# The scan step replaces every flop by its scan twin, so the area after scan is
# counted with the twin's area.
array set twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set file [open $synthesis_lib]
set library [read $file]
close $file
foreach {flop scan_flop} [array get twin] {
  set pattern [format {cell \(%s\) \{\s*area : ([0-9.]+);} $scan_flop]
  if {![regexp $pattern $library -> scan_cell_area($scan_flop)]} {
    error "$scan_flop has no area in $synthesis_lib"
  }
}

# Cells of each type by unit
set macros 0
set macro_area 0.0
dict for {type count} [dict get $top_stat num_cells_by_type] {
  tee -q -o $work/type.json stat -json {*}$stat_libs t:$type
  set file [open $work/type.json]
  set type_area [dict get [::json::json2dict [read $file]] modules \\$design area]
  close $file
  set cell_area [expr {$type_area / $count}]

  if {![string match sg13g2_* $type]} {
    incr macros $count
    set macro_area [expr {$macro_area + $type_area}]
    continue
  }

  tee -q -o $work/names.txt select -list t:$type
  set file [open $work/names.txt]
  set names [split [string trim [read $file]] \n]
  close $file
  if {[llength $names] != $count} {
    error "$type: [llength $names] cells listed, $count counted"
  }

  foreach name $names {
    set path [string map [list \$flatten {} \\ {}] [regsub {^[^/]*/} $name {}]]
    foreach {unit pattern} $units {
      if {[regexp $pattern $path -> instance]} break
    }
    if {$instance ni $paths($unit)} { lappend paths($unit) $instance }
    incr total($unit,cells)
    set total($unit,area) [expr {$total($unit,area) + $cell_area}]
    if {[string match sg13g2_buf_* $type]} {
      incr total($unit,buffers)
    } elseif {[info exists twin($type)]} {
      incr total($unit,flops)
      set total($unit,scan_area) [expr {$total($unit,scan_area) + $scan_cell_area($twin($type))}]
    } else {
      set total($unit,scan_area) [expr {$total($unit,scan_area) + $cell_area}]
    }
  }
}

foreach {unit pattern} $units {
  if {$total($unit,cells) == 0} {
    error "no cell matches the $unit pattern $pattern"
  }
}

# Table
set row_format "%-32s  %9s  %6s  %15s  %5s  %17s  %16s"
set rule [format $row_format {*}[lmap width {32 9 6 15 5 17 16} { string repeat = $width }]]
set heading [format $row_format Unit Instances Cells "Without buffers" Flops "Synthesized (um2)" "After scan (um2)"]
set lines [list $rule $heading $rule]
foreach figure {cells plain flops area scan_area} { set sum($figure) 0 }
foreach {unit pattern} $units {
  set plain [expr {$total($unit,cells) - $total($unit,buffers)}]
  lappend lines [format $row_format $unit [llength $paths($unit)] $total($unit,cells) $plain \
    $total($unit,flops) [format %.0f $total($unit,area)] [format %.0f $total($unit,scan_area)]]
  incr sum(cells) $total($unit,cells)
  incr sum(plain) $plain
  incr sum(flops) $total($unit,flops)
  set sum(area) [expr {$sum(area) + $total($unit,area)}]
  set sum(scan_area) [expr {$sum(scan_area) + $total($unit,scan_area)}]
}
lappend lines $rule
lappend lines [format $row_format "standard cells" "" $sum(cells) $sum(plain) $sum(flops) \
  [format %.0f $sum(area)] [format %.0f $sum(scan_area)]]
lappend lines [format $row_format "SRAM macros" $macros $macros $macros "" \
  [format %.0f $macro_area] [format %.0f $macro_area]]
lappend lines $rule

file mkdir $build/reports
set report [open $build/reports/unit_sizes.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
