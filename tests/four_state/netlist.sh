#!/bin/bash
# Four-state simulation of the final layout's netlist in Icarus
set -uo pipefail

cd "$(dirname "$0")/../.."
input=${1:-build/ccl/final.odb}
OUT=${FOUR_STATE_OUT:-build/ccl/checks/four_state}
THREADS=${NUM_THREADS:-2}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"

fail() {
  echo "FAIL $*"
  echo "FOUR-STATE FAIL: could not run"
  exit 1
}

[ -f "$input" ] || fail "no input $input"

# Netlist
case "$input" in
  *.odb)
    netlist=$OUT/netlist.v
    NETLIST_DB=$input NETLIST_OUT=$netlist openroad -no_init -no_splash -exit -threads "$THREADS" \
      tests/netlist/write_netlist.tcl > "$OUT/netlist.log" 2>&1 || fail "netlist from $input (see $OUT/netlist.log)"
    ;;
  *.v) netlist=$input ;;
  *) fail "$input is neither a database nor a netlist" ;;
esac

# Cells from Liberty, macros from the kit
# The kit's cell models update a flop's output in the same step as its clock
# edge, so behind a clock tree of zero-delay buffers the next flop can take the
# new value. The Liberty models use nonblocking assignments instead.
tests/netlist/cell_models.sh "$OUT/models" || fail "cell models"
iverilog -g2012 -o "$OUT/ccl_four_state.vvp" -s ccl_four_state_tb \
  "$OUT/models/sg13g2_cells.v" tests/netlist/sg13g2_slgcp_1.v \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$netlist" tests/four_state/ccl_four_state_tb.sv 2> "$OUT/iverilog.log" || {
  grep -v 'ifnone' "$OUT/iverilog.log" | head -20
  fail "Icarus build (see $OUT/iverilog.log)"
}

vvp -n "$OUT/ccl_four_state.vvp" > "$OUT/four_state.log" 2>&1
grep -v '^VCD' "$OUT/four_state.log" | tail -15
if grep -q '^FOUR-STATE PASS' "$OUT/four_state.log"; then
  echo "PASS four-state simulation of $netlist"
else
  echo "FAIL four-state simulation of $netlist"
  exit 1
fi
