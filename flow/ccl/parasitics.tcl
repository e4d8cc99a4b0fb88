# Wire resistance and capacitance for the estimates ahead of extraction

# Routing layers and cuts, nominal
# Fitted to the extracted nets of the r07 block against their routed length on
# each layer, with the platform's extraction rules (see the run record r09).
# Resistance is in ohm/um or ohm per cut, capacitance in fF/um. Metal1 carries no
# routed signal wire in this block, so its values are the technology LEF's.
set layer_rc {
  Metal1     0.844   0.069
  Metal2     0.440   0.151
  Metal3     0.445   0.190
  Metal4     0.441   0.185
  Metal5     0.442   0.209
  TopMetal1  0.0128  0.126
}
set cut_resistance {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4}

# Placement estimate
# Per um of Steiner tree, cuts included. The signal values come from the nets
# whose route stays within 30% of their tree, the clock values from every clock
# net. A net that has to go round a macro row is still underestimated by its
# detour, which reached 7.7 times its tree in r07.
set signal_rc {2.0 0.194}
set clock_rc {2.75 0.205}

# Corners
# Sign-off scales extracted capacitance by 1.12 at the slow corner and by 0.88
# at the fast one, and leaves resistance as extracted.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * 1e-3}] \
      -capacitance [expr {$capacitance * $scale * 1e-3}]
  }
  foreach {cut resistance} $cut_resistance {
    set_layer_rc -corner $corner -via $cut -resistance [expr {$resistance * 1e-3}]
  }
  lassign $signal_rc resistance capacitance
  set_wire_rc -corner $corner -signal -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * $scale * 1e-3}]
  lassign $clock_rc resistance capacitance
  set_wire_rc -corner $corner -clock -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * $scale * 1e-3}]
}
