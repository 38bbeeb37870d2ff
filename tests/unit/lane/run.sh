#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

OUT=${LANE_BUILD:-build/lane/unit}
THREADS=${THREADS:-4}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL="rtl/ats_pkg.sv rtl/ats_kernel_pkg.sv rtl/ats_clock_gate.sv rtl/ats_lockup.sv
     rtl/ats_sram_rf64x64.sv rtl/ats_lane_kernel_rom.sv rtl/ats_lane_adder_tree.sv
     rtl/ats_lane_pass1.sv rtl/ats_lane_pass2.sv rtl/ats_lane_quant.sv
     rtl/ats_lane_levels.sv rtl/ats_lane_bist.sv rtl/ats_lane.sv"
MACRO=tb/models/fakeregfile_64x64.sv
RAM=tb_lane.u_lane.g_ram

mkdir -p "$OUT"

# VECTORS
python3 tests/unit/lane/gen_vectors.py "$OUT/vectors" --units "${UNITS:-360}" --seed "${SEED:-1}"

# BUILD
# The stock cell file is read for the clock gate and lockup latch models.
verilator --binary --timing --assert -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module tb_lane -Mdir "$OUT/obj" -o tb_lane \
  $RTL $MACRO "$CELLS" tests/unit/lane/tb_lane.sv >"$OUT/build.log" 2>&1 \
  || { tail -n 30 "$OUT/build.log"; exit 1; }

run() {
  local name=$1
  shift
  "$OUT/obj/tb_lane" +vectors="$OUT/vectors" "$@" >"$OUT/$name.log" 2>&1
}

status=0

# FUNCTION AND BIST
if run function; then
  grep -E "^(FIGURE|units)" "$OUT/function.log"
  echo "PASS  function"
else
  tail -n 25 "$OUT/function.log"
  echo "FAIL  function"
  status=1
fi

# BIST WITH A STUCK BIT
# Bit 37 of level bank 0 (macro 2) reads as 1.
stuck=(+stuck_macro=$RAM[2].u_ram.u_ram +stuck_bit=37 +stuck_value=1)
if run bist_stuck +bist_only "${stuck[@]}" +expect_stuck_macro=2; then
  echo "PASS  bist_stuck"
else
  tail -n 25 "$OUT/bist_stuck.log"
  echo "FAIL  bist_stuck"
  status=1
fi

# One cell, word 41 bit 12 of intermediate bank 1 (macro 1), reads as 0.
# The fail bit must rise only after the first read of that word.
cell=(+stuck_macro=$RAM[1].u_ram.u_ram +stuck_addr=41 +stuck_bit=12 +stuck_value=0)
if run bist_cell +bist_only "${cell[@]}" +expect_stuck_macro=1 +expect_stuck_addr=41; then
  echo "PASS  bist_cell"
else
  tail -n 25 "$OUT/bist_cell.log"
  echo "FAIL  bist_cell"
  status=1
fi

# CHECKS SEEN TO FAIL
# The same stuck bit without telling the testbench, the stuck cell expected
# one word early, and one wrong expected level word must all be reported.
if ! run bist_unexpected +bist_only "${stuck[@]}" && grep -q "ERROR.*bist_fail" "$OUT/bist_unexpected.log"; then
  echo "PASS  bist_unexpected (failed as it must)"
else
  echo "FAIL  bist_unexpected: the stuck bit went unnoticed"
  status=1
fi

if ! run bist_cell_moved +bist_only "${cell[@]}" +expect_stuck_macro=1 +expect_stuck_addr=40 \
   && grep -q "ERROR.*bist_fail" "$OUT/bist_cell_moved.log"; then
  echo "PASS  bist_cell_moved (failed as it must)"
else
  echo "FAIL  bist_cell_moved: a fail bit from the wrong word went unnoticed"
  status=1
fi

rm -rf "$OUT/vectors_bad"
cp -r "$OUT/vectors" "$OUT/vectors_bad"
sed -i '5y/0123456789abcdef/123456789abcdef0/' "$OUT/vectors_bad/levels.mem"
if ! "$OUT/obj/tb_lane" +vectors="$OUT/vectors_bad" +units=8 >"$OUT/bad_level.log" 2>&1 \
   && grep -q "ERROR.*level beat" "$OUT/bad_level.log"; then
  echo "PASS  bad_level (failed as it must)"
else
  echo "FAIL  bad_level: a wrong level word went unnoticed"
  status=1
fi

# N = 2
# Two coefficients a cycle, with the residual at one beat every two cycles.
# Beats one a cycle are too fast for pass 1, and the lane must flag them.
verilator --binary --timing --assert -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module tb_lane -GN=2 -Mdir "$OUT/obj_n2" -o tb_lane \
  $RTL $MACRO "$CELLS" tests/unit/lane/tb_lane.sv >"$OUT/build_n2.log" 2>&1 \
  || { tail -n 30 "$OUT/build_n2.log"; exit 1; }
if "$OUT/obj_n2/tb_lane" +vectors="$OUT/vectors" +units=72 >"$OUT/function_n2.log" 2>&1; then
  grep -E "^FIGURE" "$OUT/function_n2.log" | sed 's/cycles/cycles_n2/'
  echo "PASS  function N=2"
else
  tail -n 25 "$OUT/function_n2.log"
  echo "FAIL  function N=2"
  status=1
fi

if ! "$OUT/obj_n2/tb_lane" +vectors="$OUT/vectors" +units=4 +beats_every_cycle >"$OUT/fast_n2.log" 2>&1 \
   && grep -q "residual beat 1 cycle(s) after the one before" "$OUT/fast_n2.log"; then
  echo "PASS  fast_n2 (failed as it must)"
else
  tail -n 10 "$OUT/fast_n2.log"
  echo "FAIL  fast_n2: residual beats one a cycle at N = 2 went unflagged"
  status=1
fi

exit $status
