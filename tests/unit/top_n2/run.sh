#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

OUT=${TOP_N2_BUILD:-build/top_n2}
THREADS=${THREADS:-4}
LIMIT=${CASE_SECONDS:-120}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$OUT"

# PACKAGE AT N = 2
sed -E 's/(parameter int COEFS_PER_CYCLE = )4;/\12;/' rtl/ats_pkg.sv > "$OUT/ats_pkg.sv"
grep -q "COEFS_PER_CYCLE = 2;" "$OUT/ats_pkg.sv" || { echo "FAIL  no COEFS_PER_CYCLE to set in rtl/ats_pkg.sv"; exit 1; }

# BUILD
# The design files are those of the bench in design.json, with the package
# replaced by the copy above.
mapfile -t rtl < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)')
sources=()
for name in "${rtl[@]}"; do
  [ "$name" = rtl/ats_pkg.sv ] && sources+=("$OUT/ats_pkg.sv") || sources+=("$name")
done

verilator --binary --timing --assert --timescale 1ns/1ps -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module ats_tb -Mdir "$OUT/obj" -o ats_tb \
  tb/models/*.sv "${sources[@]}" tb/ats_tb.sv \
  -v "$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$CELLS/asap7sc7p5t_AO_RVT_TT_201020.v" >"$OUT/build.log" 2>&1 \
  || { tail -n 30 "$OUT/build.log"; exit 1; }

# CASES
# A case that hangs is stopped by the time limit and counts as failed.
status=0
run() {
  local name=$1
  shift
  if timeout "$LIMIT" "$OUT/obj/ats_tb" +verilator+seed+1 +test="$name" "$@" +period_ns=0.709 \
       >"$OUT/$name.log" 2>&1 && grep -q "^BENCH PASS" "$OUT/$name.log"; then
    grep -E "^FIGURE" "$OUT/$name.log" | sed 's/cycles/cycles_n2/' || true
    echo "PASS  $name N=2"
  else
    tail -n 20 "$OUT/$name.log"
    echo "FAIL  $name N=2"
    status=1
  fi
}

run workload +gaps=0 +ec=full
run mixed +gaps=1 +seed=1 +ec=random

exit $status
