#!/bin/bash
# Top-level testbench with the RTL's assertions enabled
set -uo pipefail

cd "$(dirname "$0")/../.."
design=${1:-design.json}
name=$(basename "$design" .json)
OUT=${ASSERTIONS_OUT:-build/assertions/$name}
THREADS=${ASSERTIONS_THREADS:-3}
RUN_SECONDS=${ASSERTIONS_RUN_SECONDS:-300}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}

fail() {
  echo "FAIL $*"
  echo "assertions: could not run"
  exit 1
}

[ -f "$design" ] || fail "no design description $design"
rm -rf "$OUT"
mkdir -p "$OUT"

# Sources, bench and runs from the design description
python3 - "$design" "$OUT" <<'EOF' || fail "cannot read $design"
import json
import sys

design_path, out = sys.argv[1], sys.argv[2]
with open(design_path) as handle:
    design = json.load(handle)
bench = design["bench"]
clocks = design["clocks"]
if not bench["plusargs"] or not clocks or clocks[0]["period_ns"] is None:
    sys.exit(f"{design_path}: no bench runs or no period for the first clock")


def defines(entries):
    if isinstance(entries, dict):
        return [f"-D{key}" if value is None else f"-D{key}={value}" for key, value in entries.items()]
    return [f"-D{entry}" for entry in entries or []]


options = [f"-I{directory}" for directory in (design.get("inc") or []) + (bench.get("inc") or [])]
options += defines(design.get("defines")) + defines(bench.get("defines"))
options += ["--timescale", bench.get("timescale") or "1ns/1ps", "--top-module", bench["top"]]

with open(f"{out}/options.txt", "w") as handle:
    handle.write("\n".join(options) + "\n")
with open(f"{out}/sources.txt", "w") as handle:
    handle.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(f"{out}/macros.txt", "w") as handle:
    handle.write("".join(f"{macro}\n" for macro in design.get("macros") or []))
with open(f"{out}/runs.txt", "w") as handle:
    handle.write("\n".join(bench["plusargs"]) + "\n")
with open(f"{out}/setting.txt", "w") as handle:
    handle.write(f"{design['platform']} {clocks[0]['period_ns']}\n")
EOF

mapfile -t options < "$OUT/options.txt"
mapfile -t sources < "$OUT/sources.txt"
mapfile -t macros < "$OUT/macros.txt"
mapfile -t runs < "$OUT/runs.txt"
read -r platform period < "$OUT/setting.txt"
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "$design names $source, which does not exist"
done

# Kit models
# The kit's SRAM models are functional with FUNCTIONAL defined. The clock
# gate takes the project's latch model, because the kit's cell reads its
# inputs through timing-check delays that Verilator drops.
models=()
case "$platform" in
  ihp-sg13g2)
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for macro in "${macros[@]}"; do
      models+=("$sram/$macro.v")
    done
    models+=(tests/netlist/sg13g2_slgcp_1.v)
    ;;
  *)
    fail "no simulation models for platform $platform"
    ;;
esac
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no model $model"
done

# Build
verilator --binary --timing --assert -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  "${options[@]}" -Mdir "$OUT/obj" -o bench "${models[@]}" "${sources[@]}" > "$OUT/build.log" 2>&1 || {
  grep -m 20 '%Error' "$OUT/build.log"
  fail "Verilator build (see $OUT/build.log)"
}

# Runs
# Verilator stops a run at its first failed assertion, so one that fails may
# hide later ones. Lines that begin with "- " are Verilator's own.
pass=0
failed=0
for plusargs in "${runs[@]}"; do
  run=$(echo "${plusargs//+/}" | tr ' ' ',')
  log=$OUT/run.$run.log
  start=$SECONDS
  read -ra arguments <<< "$plusargs"
  timeout "$RUN_SECONDS" "$OUT/obj/bench" +verilator+quiet "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  reason=""
  if grep -q -E '%Error|Assertion failed' "$log"; then
    reason=$(grep -m 1 -E '%Error|Assertion failed' "$log")
  elif grep -q 'BENCH FAIL' "$log"; then
    reason=$(grep -m 1 -B 1 'BENCH FAIL' "$log" | head -1)
  elif [ "$status" -eq 124 ]; then
    reason="no end within $RUN_SECONDS s"
  elif [ "$status" -ne 0 ]; then
    reason="exit status $status"
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    reason="last line is not BENCH PASS"
  fi

  if [ -z "$reason" ]; then
    echo "PASS $run (${seconds} s)"
    pass=$((pass + 1))
  else
    echo "FAIL $run (${seconds} s): $reason"
    failed=$((failed + 1))
  fi
done

echo "assertions: $pass passed, $failed failed"
[ "$failed" -eq 0 ]
