# Port registers of the loaded design

# The first flop behind every input and the last one ahead of every output,
# leaving out clock gates. Reset and clock ports, and ports under case
# analysis, start or end no check on a flop. Returns the register names and
# the ports that have none.
proc port_registers {} {
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
  set inputs [lsearch -all -inline -not -exact $inputs apb_clk]
  set flops {}
  foreach cell [all_registers -cells] { dict set flops [get_full_name $cell] 1 }
  set registers {}
  set ports_without_register {}
  foreach port $inputs {
    set found 0
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min \
                        -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![$path_end is_check] || [$path_end is_path_delay] || [$path_end is_gated_clock]} continue
      set register [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
      if {![dict exists $flops $register]} continue
      dict set registers $register 1
      incr found
    }
    if {!$found} { lappend ports_without_register $port }
  }
  foreach port [lmap port [all_outputs] { get_full_name $port }] {
    set found 0
    foreach path_end [find_timing_paths -to [get_ports $port] -path_delay max \
                        -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
      set start [get_property $path_end startpoint]
      if {[$path_end is_path_delay] || [$start is_top_level_port]} continue
      set register [get_full_name [get_cells -of_objects $start]]
      if {![dict exists $flops $register]} continue
      dict set registers $register 1
      incr found
    }
    if {!$found} { lappend ports_without_register $port }
  }
  return [list [dict keys $registers] $ports_without_register]
}

# Clock and latency at a register's clock pin, from a hold check at the
# register, where the capturing clock is the late one, so both sides of a port
# are measured alike
proc clock_latency {register corner} {
  set pins [get_pins -of_objects [get_cells $register] -filter "direction==input"]
  foreach path_end [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 100 -endpoint_path_count 1] {
    if {[$path_end is_check] && ![$path_end is_path_delay] && ![$path_end is_gated_clock]} {
      return [list [get_name [get_property $path_end endpoint_clock]] [get_full_name [get_property $path_end endpoint_clock_pin]] \
                [sta::time_sta_ui [$path_end target_clk_delay]]]
    }
  }
  return {}
}
