#!/bin/bash
# Scan shift simulation of the final layout (a database, or a netlist written from one)
set -uo pipefail

cd "$(dirname "$0")/../.."
input=${1:-build/ccl/final.odb}
OUT=${SCAN_OUT:-build/ccl/checks/scan}
THREADS=${NUM_THREADS:-2}
mkdir -p "$OUT"

fail() {
  echo "FAIL $*"
  echo "scan shift: could not run"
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

# Scan flops by clock
python3 tests/scan/scan_check.py count "$netlist" > "$OUT/counts.txt" || {
  cat "$OUT/counts.txt"
  fail "clock of every scan flop in $netlist"
}
cat "$OUT/counts.txt"
cycles=$(awk '$1 == "cycles" { print $2 }' "$OUT/counts.txt")

# Simulation
tests/netlist/cell_models.sh "$OUT/models" || fail "cell models"
rm -rf "$OUT/obj"
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique --top-module ccl_scan_tb -Mdir "$OUT/obj" -o ccl_scan \
  "$OUT/models/sg13g2_cells.v" "$OUT/models/sram_shells.v" tests/netlist/sg13g2_slgcp_1.v \
  "$netlist" tests/scan/ccl_scan_tb.sv > "$OUT/verilator.log" 2>&1 || {
  grep -m 20 '%Error' "$OUT/verilator.log"
  fail "Verilator build (see $OUT/verilator.log)"
}
"$OUT/obj/ccl_scan" +cycles="$cycles" +verilator+rand+reset+2 +verilator+seed+7 > "$OUT/shift.log" 2>&1
grep -q '^SCAN DONE' "$OUT/shift.log" || {
  tail -5 "$OUT/shift.log"
  fail "shift simulation did not finish (see $OUT/shift.log)"
}

python3 tests/scan/scan_check.py judge "$OUT/counts.txt" "$OUT/shift.log"
