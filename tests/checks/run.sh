#!/usr/bin/env bash
# Runs the SRAM pin and floorplan checks on their cases. Every good case
# must pass, and every bad case must fail with the problem it was written
# for, so that a crash does not count as a catch.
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

if [ $failed -eq 0 ]; then
  echo "every case as expected"
else
  echo "$failed cases not as expected"
fi
[ $failed -eq 0 ]
