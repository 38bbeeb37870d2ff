#!/usr/bin/env bash
# Runs every check that CI runs, in order, and prints one line a step.
# A step that fails is a miss unless signoff/pending lists its key (a key
# without a colon, for the project's own checks); signoff's own items are
# judged by signoff against the same file. Flat timing, run by make
# signoff, keys a session's miss as flat_timing_MODE_CORNER_CHECK (such as
# flat_timing_func_slow_setup), and its row must give the worst slack in
# ps as the session's report writes it (such as -3.0).
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
export THREADS
mkdir -p build/ci
passed=0
failed=0
open=0
failures=()

listed() {
  [ -f signoff/pending ] && grep -Eq "^$1([[:space:]]|$)" signoff/pending
}

step() {
  local key=$1
  local limit=$2
  shift 2
  local log="build/ci/$key.log"
  local start=$SECONDS
  if timeout "$limit" "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $key ($((SECONDS - start)) s)"
  elif listed "$key"; then
    open=$((open + 1))
    echo "OPEN  $key ($((SECONDS - start)) s, listed in signoff/pending)"
    tail -n 5 "$log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    failures+=("$key")
    echo "FAIL  $key ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

signoff_step() {
  local key=$1
  shift
  step "$key" 3600 bash -c "signoff $* | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'"
}

# MODEL AND CASES
step kernels 120 python3 model/gen_kernels.py --check
step cases 900 python3 model/gen_cases.py --check
step model_tests 900 python3 -m pytest -q tests/test_model.py

# OWN CHECKS ON THEIR TEST CASES
step check_cases 1500 bash tests/checks/run.sh

# FUNCTION AT EVERY LEVEL
# Coverage is judged from the RTL freeze on.
for level in ats_lane ats_template ats_top; do
  signoff_step "bench_$level" run "signoff/$level.toml" --only lock,design,bench,coverage
done

signoff_step mutants_ats_top run signoff/ats_top.toml --only mutants -j "$THREADS" --out build/signoff/ats_top_mutants

# OWN SIMULATIONS
# BIST fault runs on the RTL (the BIST map that they check is generated
# from the routed netlists, below).
step bist_faults 1200 python3 scripts/bist_faults.py --results build/ci/bist_results.csv
step fourstate 600 bash scripts/fourstate.sh

# Unit benches: the lane at N = 4 and N = 2, the template partition, and
# the top's testbench on a design built at N = 2.
step lane_unit 600 bash tests/unit/lane/run.sh
step template_unit 600 bash tests/unit/template/run.sh
step top_n2 600 bash tests/unit/top_n2/run.sh

# FLOW AT FULL SIZE
# The partitions go first, side by side, and the top is built on their
# routed views.
step synth 3600 make synth-all
step route_partitions 7200 make -j2 lane-route template-route
step route_top 7200 make top-route
step gds 3600 make -j3 gds-all

# OWN CHECKS ON THE BUILT DESIGN
for level in ats_lane ats_template ats_top; do
  step "sram_pins_$level" 600 python3 scripts/check_sram_pins.py "build/$level/synth.v"
  step "floorplan_$level" 600 python3 scripts/check_floorplan.py --level "$level" "build/$level/place.def"
  step "route_$level" 600 python3 scripts/check_route.py "$level"
done

# Scan shift through all 32 chains and the BIST fault runs on the routed
# netlists; the scan map of this layout must agree with the shift.
step scan_shift 1800 python3 scripts/scan_shift.py --stage final --measured build/ci/scan_measured.csv
step scan_map 300 bash -c "python3 scripts/scan_map.py --rst build/ci/scan_map.rst --csv build/ci/scan_map.csv && \
  python3 scripts/scan_map.py --check --csv build/ci/scan_map.csv --measured build/ci/scan_measured.csv"
step bist_faults_final 1800 python3 scripts/bist_faults.py --netlist final --results build/ci/bist_results_final.csv
# The BIST map reads the routed netlists, so it runs after the routes.
step bist_map 300 bash -c "python3 scripts/bist_map.py --rst build/ci/bist_map.rst && \
  cmp build/ci/bist_map.rst doc/bist_map.rst && \
  python3 scripts/bist_map.py --check --rst doc/bist_map.rst --results build/ci/bist_results.csv && \
  python3 scripts/bist_map.py --check --rst doc/bist_map.rst --results build/ci/bist_results_final.csv"

# The top's sign-off feeds its grid at the bump points that its floorplan
# writes; the committed copy must be the one that this layout wrote.
step bump_points 60 bash -c "tail -n +3 signoff/ats_top_bumps.toml | cmp - build/ats_top/power_sources.toml"

# EQUIVALENCE
# Every synthesized netlist is proved equal to the RTL, and every routed
# netlist to its synthesized one, register by register. Each routed
# partition is also proved equal to its RTL directly.
for level in ats_lane ats_template ats_top; do
  step "equiv_$level" 3600 bash tools/equiv.sh "$level"
done
for level in ats_lane ats_template ats_top; do
  step "equiv_${level}_routed" 900 bash tools/equiv_routed.sh "$level" "" "" 600
done
step equiv_ats_lane_final 3600 bash tools/equiv.sh ats_lane build/ats_lane/final.v ats_lane_final
step equiv_ats_template_final 3600 bash tools/equiv.sh ats_template build/ats_template/final.v ats_template_final

# CONSTRAINTS AND TAPS BEFORE ROUTING
for level in ats_lane ats_template ats_top; do
  signoff_step "early_$level" run "signoff/$level.toml" --early "build/$level/place.def" --out "build/signoff/${level}_early"
done

echo
echo "open: $open (listed in signoff/pending)"
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
