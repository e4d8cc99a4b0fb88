# Detailed router violation reports
# A report of detailed_route -output_drc lists each violation in three lines:
#   violation type: Short
#   	srcs: net:VDD net:net18926
#   	bbox = (1471.1000, 1008.5800) - (1471.3000, 1010.5800) on Layer Metal5
# read_violations returns one record per violation: {type srcs bbox layer},
# with the sources sorted. A missing report, a line of another form or an
# incomplete record is an error. Plain Tcl, so that tests can run it alone.

proc read_violations {report} {
  if {![file exists $report]} {
    error "violations: no report $report"
  }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set records {}
  set record {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[llength $record]} { error "violations: $report line $number: record before it is incomplete" }
      set record [list [string trim $type]]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> srcs] && [llength $record] == 1} {
      lappend record [lsort [regexp -all -inline {\S+} $srcs]]
    } elseif {[regexp {^\s+bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)$} $line -> bbox layer] && [llength $record] == 2} {
      lappend record $bbox $layer
      lappend records $record
      set record {}
    } else {
      error "violations: $report line $number is not understood: $line"
    }
  }
  if {[llength $record]} { error "violations: $report ends in an incomplete record" }
  return $records
}

# The records of a report that are not among the given ones
proc new_violations {records known} {
  set seen [dict create]
  foreach record $known { dict set seen $record 1 }
  set new {}
  foreach record $records {
    if {![dict exists $seen $record]} { lappend new $record }
  }
  return $new
}

# The signal net names that the records' sources give
proc violation_net_names {records} {
  set names [dict create]
  foreach record $records {
    foreach source [lindex $record 1] {
      if {[string match net:* $source]} { dict set names [string range $source 4 end] 1 }
    }
  }
  return [dict keys $names]
}
