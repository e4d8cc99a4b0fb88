# Logic netlist of a database, without fill, decap, tap and antenna cells

source flow/ccl/setup.tcl
source flow/lib.tcl
read_platform
set database [expr {[info exists ::env(NETLIST_DB)] ? $::env(NETLIST_DB) : "$build/final.odb"}]
set netlist [expr {[info exists ::env(NETLIST_OUT)] ? $::env(NETLIST_OUT) : "$build/checks/final_logic.v"}]
read_db $database

# Physical-only masters
# A cell without an output pin drives nothing, so it has no place in a
# simulation netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} { incr outputs }
  }
  if {$outputs == 0} { dict incr physical [$master getName] }
}
dict for {name count} $physical {
  puts "left out: $count $name"
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells [dict keys $physical] $netlist
puts "netlist: $netlist from $database"
