#!/usr/bin/env bash
# Runs the own checks on their cases. Every good case must pass, and every
# bad case must fail with the problem it was written for, so that a crash
# does not count as a catch.
set -u
cd "$(dirname "$0")"
scripts=../../scripts
failed=0

expect() {
  local name=$1
  local wanted=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local status=$?
  if [ "$wanted" = PASS ] && [ $status -eq 0 ]; then
    echo "ok    $name passes"
  elif [ "$wanted" != PASS ] && [ $status -eq 1 ] && grep -q -- "$wanted" <<<"$output"; then
    echo "ok    $name fails: $(grep -m1 -- "$wanted" <<<"$output" | sed 's/^ *//')"
  else
    echo "WRONG $name: expected '$wanted', exit $status"
    sed 's/^/      /' <<<"$output"
    failed=$((failed + 1))
  fi
}

sram_pins() {
  expect "sram_pins/$1" "$2" python3 $scripts/check_sram_pins.py "sram_pins/$1"
}

floorplan() {
  local level=$1
  local case=$2
  local wanted=$3
  local settings=()
  [ "$level" = ats_lane ] && settings=(--settings floorplan/lane_settings.tcl)
  expect "floorplan/$case" "$wanted" \
    python3 $scripts/check_floorplan.py --level "$level" --lef floorplan/views.lef "${settings[@]}" "floorplan/$case"
}

# SRAM PINS
sram_pins good.v PASS
sram_pins bad_two_levels.v "raddr_in\[0\]: the cells before it"
sram_pins bad_xor.v "waddr_in\[0\]: the cells before it"
sram_pins bad_port.v "wen_in: comes from input port"
sram_pins bad_read_gate.v "rdata_out\[1\]: reaches A of logic"
sram_pins bad_read_scan.v "rdata_out\[1\]: reaches SI of register"
sram_pins bad_count.v "the level needs 4"

# FLOORPLAN
floorplan ats_lane lane_good.def PASS
floorplan ats_lane lane_bad_utilization.def "utilization: 51.5%, outside"
floorplan ats_lane lane_bad_orient.def "u_level0 is S"
floorplan ats_lane lane_bad_macro_wall.def "the pins of u_inter0 face west"
floorplan ats_lane lane_bad_pin_side.def "cost_valid is on the north edge"
floorplan ats_lane lane_bad_layer.def "signal routing on M6"
floorplan ats_top top_good.def PASS
floorplan ats_top top_bad_keepout_cell.def "cell u_packer"
floorplan ats_top top_bad_keepout_power.def "power of VDD on M9"
floorplan ats_top top_bad_channel.def "15.00 um between u_lane0 and u_template"
floorplan ats_top top_bad_pin_side.def "ec_valid is on the north edge"
floorplan ats_top top_bad_partition.def "u_lane1 (N) has 2 pins off its west edge"
floorplan ats_top top_bad_layer.def "signal routing on M8"

# FLAT TIMING
# Each case times a copy of three small levels, damaged by the given
# command, in one session. make ends with 2 on any failure, which is
# turned into 1 so that the message decides.
flat_timing() {
  local case=$1
  local wanted=$2
  local damage=$3
  shift 3
  local build
  build=$(mktemp -d)
  cp -r flat_timing/ats_top flat_timing/ats_lane flat_timing/ats_template "$build"/
  (cd "$build" && eval "$damage")
  expect "flat_timing/$case" "$wanted" flat_session "$build" "$@"
  rm -rf "$build"
}

# Each small lane holds one flop, so no path lies inside it. The cases
# read their own pending rows, since their session names are the design's.
flat_session() {
  local build=$1
  shift
  make -s -C ../.. BUILD="$build" NUM_THREADS=1 FLAT_CONSTRAINTS=tests/checks/flat_timing/small \
    FLAT_MODES=shift FLAT_CORNERS=slow FLAT_INSIDE=top FLAT_PENDING=/dev/null "$@" flat-timing || return 1
}

flat_timing good PASS true
flat_timing missing_spef "missing file: .*ats_lane/final.spef" "rm ats_lane/final.spef"
flat_timing partial_spef "drivers without parasitics: 1 whole" \
  "sed -i '/^\*D_NET q_n/,/^\*END/d' ats_template/final.spef"
flat_timing bare_input "drivers without parasitics: 1 whole" \
  "sed -i '/^\*D_NET data_in/,/^\*END/d' ats_top/final.spef"
flat_timing missing_figure "no figure: clock_skew_shift_slow_ps" true \
  FLAT_FIGURES="setup_wns_%_ps clock_skew_%_ps"
flat_timing missing_inside "no figure: inside_setup_u_lane0_shift_slow_ps" true FLAT_INSIDE="top u_lane0"

# The tight constraints miss setup by 60.6 ps and hold by 16.1 ps.
tight=FLAT_CONSTRAINTS=tests/checks/flat_timing/tight
flat_timing negative_setup "FAIL  flat_timing_shift_slow_setup: -60.6 ps" true $tight
flat_timing negative_hold "FAIL  flat_timing_shift_slow_hold: -16.1 ps" true $tight
flat_timing negative_listed PASS true $tight FLAT_PENDING=tests/checks/flat_timing/pending_both
flat_timing negative_listed_stale "FAIL  flat_timing_shift_slow_setup: -60.6 ps on 7 endpoints, listed" true \
  $tight FLAT_PENDING=tests/checks/flat_timing/pending_stale

# FLAT SUMMARY
# One small session at both corners gives the reports, beside the levels'
# own reports, which are written here. Each case damages a copy of them.
summary_reports=$(mktemp -d)
cp -r flat_timing/ats_top flat_timing/ats_lane flat_timing/ats_template "$summary_reports"/
flat_session "$summary_reports" FLAT_CORNERS="slow fast" > "$summary_reports/session.log" 2>&1
for level in ats_lane ats_template; do
  for corner in slow fast; do
    printf 'clk_latency_%s_ps 0.1\nclk_spread_%s_ps 0.0\nclk_registers_%s 1\n' $corner $corner $corner \
      > "$summary_reports/$level/final_$corner.rpt"
  done
done
cat "$summary_reports"/ats_lane/final_slow.rpt "$summary_reports"/ats_lane/final_fast.rpt \
  > "$summary_reports/ats_top/final.rpt"

flat_summary() {
  local case=$1
  local wanted=$2
  local damage=$3
  local build
  build=$(mktemp -d)
  cp -r "$summary_reports"/. "$build"/
  (cd "$build" && eval "$damage")
  expect "flat_summary/$case" "$wanted" python3 $scripts/flat_summary.py --flat "$build/flat" --modes shift \
    --layouts test --excerpt "$build/excerpt.rst" --budgets "$build/budgets.rst"
  rm -rf "$build"
}

flat_summary good PASS true
flat_summary missing_section "shift_fast_levels.rpt: no PINS section" "sed -i '/^PINS/,\$d' flat/shift_fast_levels.rpt"
flat_summary empty_section "shift_slow_levels.rpt: the CROSSINGS section is empty" \
  "sed -i '/^CROSSINGS/,/^\$/{/^CROSSINGS/!{/^side/!d}}' flat/shift_slow_levels.rpt"
flat_summary missing_figure "shift_slow.rpt: no figure hold_wns" "sed -i '/^hold_wns/d' flat/shift_slow.rpt"
flat_summary missing_alone "ats_template/final_fast.rpt: no such report" "rm ats_template/final_fast.rpt"
rm -rf "$summary_reports"

# ROUTE REPORTS
# Each case judges a copy of a small set of stage reports, damaged by the
# given command.
route() {
  local case=$1
  local wanted=$2
  local damage=$3
  local pending=${4:-/dev/null}
  local build
  build=$(mktemp -d)
  cp -r route/ats_lane "$build"/
  (cd "$build/ats_lane" && eval "$damage")
  expect "route/$case" "$wanted" python3 $scripts/check_route.py ats_lane --build "$build" --pending "$pending"
  rm -rf "$build"
}

route good PASS true
route hold "FAIL  route_ats_lane_hold: -3 ps" "sed -i 's/^signoff_ref_hold_wns_ps .*/signoff_ref_hold_wns_ps -3.0/' final.rpt"
route hold_listed PASS "sed -i 's/^signoff_ref_hold_wns_ps .*/signoff_ref_hold_wns_ps -3.0/' final.rpt" route/pending_hold
route setup_ports "FAIL  route_ats_lane_setup: -1.5 ps" "sed -i 's/^signoff_ref_setup_wns_ps .*/signoff_ref_setup_wns_ps -1.5/' final.rpt"
route ports_unread "FAIL  route_ats_lane_hold: not read" "sed -i '/^signoff_ref_hold_wns_ps/d' final.rpt"
route missing_report "FAIL  route_ats_lane_setup: not read" "rm final.rpt"
route unparsed_report "unparsed line 'setup_wns_ps'" "sed -i 's/^setup_wns_ps .*/setup_wns_ps/' final.rpt"
route unmatched "FAIL  route_ats_lane_unmatched_constraints: 1" \
  "echo \"[WARNING STA-0366] port 'scan_enable' not found.\" >> clock_tree.log"
route missing_log "missing logs: scan_stitch.log" "rm scan_stitch.log"
route eco_clean PASS "printf 'router_violations 0\\n' > eco.rpt"
route eco_violations "FAIL  route_ats_lane_router_violations: 2" "printf 'router_violations 2\\n' > eco.rpt"
route eco_unread "FAIL  route_ats_lane_router_violations: not read" "printf 'setup_wns_ps 1.0\\n' > eco.rpt"
route overflow "FAIL  route_ats_lane_overflow: 2 tracks" \
  "printf 'violation type: Vertical congestion\n\tcomment: capacity:19 usage:21 congestion:2\n' > congestion_repair.rpt"
route violations "FAIL  route_ats_lane_router_violations: 3" "sed -i 's/^router_violations .*/router_violations 3/' detail_route.rpt"
route unrouted "FAIL  route_ats_lane_unrouted_nets: 5" "sed -i 's/^unrouted_nets .*/unrouted_nets 5/' final.rpt"

# HAND-OFF VIEWS
# Each case times a copy of a small level's views against a small sign-off
# report, damaged by the given command in the copy's folder.
views() {
  local case=$1
  local wanted=$2
  local damage=$3
  local build
  build=$(mktemp -d)
  cp -r views/views views/signoff "$build"/
  (cd "$build" && eval "$damage")
  expect "views/$case" "$wanted" python3 $scripts/check_views.py --levels ats_lane --jobs 1 \
    --views "$build/views" --signoff "$build/signoff" --out "$build/out" --pending "${4:-/dev/null}"
  rm -rf "$build"
}

views good PASS true
views wrong_setup "FAIL  views_ats_lane_func_setup: 544.8 ps here, 600.0 ps at sign-off" \
  "sed -i 's/\"setup_slack_func_SS_ns\": 0.544848/\"setup_slack_func_SS_ns\": 0.600000/' signoff/ats_lane/report.json"
views wrong_setup_listed PASS \
  "sed -i 's/\"setup_slack_func_SS_ns\": 0.544848/\"setup_slack_func_SS_ns\": 0.600000/' signoff/ats_lane/report.json" \
  views/pending_func_setup
views wrong_setup_other_listed "FAIL  views_ats_lane_func_setup: 544.8 ps here, 600.0 ps at sign-off" \
  "sed -i 's/\"setup_slack_func_SS_ns\": 0.544848/\"setup_slack_func_SS_ns\": 0.600000/' signoff/ats_lane/report.json" \
  views/pending_shift_setup
views wrong_hold "FAIL  views_ats_lane_shift_hold: 2.6 ps here, -20.0 ps at sign-off" \
  "sed -i 's/\"hold_slack_shift_FF_ns\": 0.002647/\"hold_slack_shift_FF_ns\": -0.020000/' signoff/ats_lane/report.json"
views missing_figure "FAIL  views_ats_lane_bist_hold: no hold_slack_bist_FF_ns" \
  "sed -i '/hold_slack_bist_FF_ns/d' signoff/ats_lane/report.json"
views partial_run "verdict PARTIAL, not of a whole run" \
  "sed -i 's/\"verdict\": \"PASS\"/\"verdict\": \"PARTIAL\"/' signoff/ats_lane/report.json"
views other_layout "judged another layout" "printf 'other layout\\n' > views/ats_lane/ats_lane.gds"
views missing_spef "missing ats_lane.spef" "rm views/ats_lane/ats_lane.spef"
views sourced "ats_lane.select.sdc line 1: 'source'" \
  "sed -i '1i source constraints/registers.tcl' views/ats_lane/ats_lane.select.sdc"
views variable "ats_lane.func.sdc line 3: a variable" \
  'sed -i "3s/300.0000/\$budget/" views/ats_lane/ats_lane.func.sdc'
views unmatched "constraint names that match nothing: 1" \
  "echo 'set_false_path -from [get_ports {scan_in}]' >> views/ats_lane/ats_lane.shift.sdc"

# SCAN AND BIST MAPS
# A case folder that lacks the map takes the good case's.
scan_map() {
  local case=$1
  local wanted=$2
  local map=scan_map/$case/scan_map.csv
  [ -f "$map" ] || map=scan_map/good/scan_map.csv
  expect "scan_map/$case" "$wanted" python3 $scripts/scan_map.py --check --csv "$map" --measured "scan_map/$case/measured.csv"
}

bist_map() {
  local case=$1
  local wanted=$2
  local map=bist_map/$case/bist_map.rst
  [ -f "$map" ] || map=bist_map/good/bist_map.rst
  expect "bist_map/$case" "$wanted" python3 $scripts/bist_map.py --check --rst "$map" --results "bist_map/$case/results.csv"
}

scan_map good PASS
scan_map length "chain 5 u_lane2: the map gives 258 flops, the shift simulation 257"
scan_map unshifted "chain 9: the shift simulation did not confirm it"
bist_map good PASS
bist_map swapped "u_lane0.g_ram\[1\].u_ram.u_ram: the map gives BIST_FAIL_LO 0x00004000, the fault run read 0x00002000"
bist_map unfinished "macro_20: the fault run did not finish"

# BIST FAULT RESULTS
# Each case judges a results table of the fault runs against a fault table.
# A case folder that lacks one takes the good case's results or the
# project's fault table.
bist_faults() {
  local case=$1
  local wanted=$2
  local results=bist_faults/$case/results.csv
  local faults=bist_faults/$case/faults.txt
  [ -f "$results" ] || results=bist_faults/good/results.csv
  [ -f "$faults" ] || faults=../bist/faults.txt
  expect "bist_faults/$case" "$wanted" python3 $scripts/bist_faults.py --check "$results" --faults "$faults"
}

bist_faults good PASS
bist_faults unreported "macro_17 .*BIST_STATUS 0x2, not done with fail"
bist_faults wrong_table "macro_30 .*BIST_FIRST macro 30 address 1, valid 1, not macro 30 address 2"
bist_faults unfinished "macro_20 .*the run did not finish"
bist_faults missing_row "macro_9 .*no row in results.csv"

if [ $failed -eq 0 ]; then
  echo "every case as expected"
else
  echo "$failed cases not as expected"
fi
[ $failed -eq 0 ]
