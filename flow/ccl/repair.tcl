# Setup repair rounds, sourced by the placement and clock tree stages

# Setup repair after placement and after the tree. A full round goes first.
# Rebuffer chains come out only where it left more than 0.2 ns; after a round
# that came within 0.06 ns, taking them out put back 1.1 ns. A sizing round
# follows the removal, and where that ends worse than the full round did, a
# full round runs again: at the placement of run r17, the removal took the
# merge unit's worst path from -0.370 to -0.696 ns, and sizing alone cannot
# help a gate of the kit's single-size kinds (a221oi, a22oi) that drives a
# long net.
proc repair_setup_rounds {} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
  set first [sta::worst_slack_cmd max]
  if {$first >= -0.2e-9} return
  remove_rebuffer_chains
  estimate_parasitics -placement
  repair_timing -setup -sequence "sizeup,swap"
  set second [sta::worst_slack_cmd max]
  puts [format "repair_setup_rounds: %.3f ns after the full round, %.3f after the chains came out" \
    [sta::time_sta_ui $first] [sta::time_sta_ui $second]]
  if {$second < $first} {
    repair_timing -setup -sequence "sizeup,swap,buffer"
    puts [format "repair_setup_rounds: %.3f ns after a second full round" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
}
