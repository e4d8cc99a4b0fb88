# Corners of the hand-off views

# Cell view, SRAM view and capacitance scale of each corner. The SRAMs have no
# fast view at -40 C, so the fast corner pairs the cells' -40 C view with theirs
# at -55 C. The extracted capacitance is scaled as sign-off's parasitics are,
# 12% up at slow and 12% down at fast, with resistance as extracted.
array set view_corner {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ_1p20V_25C   {typ_1p20V_25C   typ_1p20V_25C   1.00}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

proc corner_libs {corner} {
  lassign $::view_corner($corner) cells srams
  set libs [list $::platform_dir/lib/sg13g2_stdcell_$cells.lib]
  foreach master $::macro_masters {
    lappend libs [sram_view $master lib $srams]
  }
  return $libs
}
