#!/usr/bin/env bash
# Usage: scripts/fourstate.sh [--patch FILE] [--netlist]
#   --patch FILE  applies the patch to a copy of rtl/ and simulates the copy
#   --netlist     simulates the synthesized netlists of the three levels
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/verif/fourstate
patch_file=
netlist=0
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; work=${work}_$(basename "$2" .patch); shift 2 ;;
    --netlist) netlist=1; work=${work}_netlist; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
rm -rf "$work"
mkdir -p "$work"

# SOURCES
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ -n "$patch_file" ]; then
  mkdir -p "$work/copy"
  cp -r rtl "$work/copy/"
  patch -s -p1 -d "$work/copy" < "$patch_file"
  sources=("${sources[@]/#/$work/copy/}")
fi
if [ $netlist -eq 1 ]; then
  sources=(build/ats_top/synth.v build/ats_lane/synth.v build/ats_template/synth.v)
fi

# SIMULATION
status=0
tools/simulate.sh "$work/sim" fourstate_tb "${sources[@]}" tb/models/*.sv tests/fourstate/fourstate_tb.sv \
  > "$work/fourstate.log" 2>&1 || status=$?
grep -v 'has no time unit' "$work/fourstate.log" || true

if [ $status -eq 0 ] && grep -q '^no unknown control' "$work/fourstate.log"; then
  echo "FOURSTATE PASS"
  exit 0
fi
echo "FOURSTATE FAIL (simulator exit $status, log in $work/fourstate.log)"
exit 1
