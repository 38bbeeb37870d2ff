#!/bin/sh
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/top/yosys}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"

# Partition ports only, so their bodies stay out of the count.
for level in ats_lane ats_template; do
  awk '/^module/ {on = 1; printf "(* blackbox *)\n"} on {print} on && /^\);/ {print "endmodule"; exit}' "$root/rtl/$level.sv" > "$work/$level.stub.sv"
done

for group in AO INVBUF OA SIMPLE; do
  gzip -dc "$lib"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$work/$group.lib"
done
cp "$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$work/SEQ.lib"

cat > "$work/synth.ys" <<SCRIPT
read_liberty -lib $work/SIMPLE.lib $work/AO.lib $work/OA.lib $work/INVBUF.lib $work/SEQ.lib $lib/fakeregfile_32x46.lib
read_slang --ignore-assertions --top ats_top $root/rtl/ats_pkg.sv $root/rtl/ats_sync.sv $root/rtl/ats_clock_mux.sv $root/rtl/ats_sram_rf32x46.sv $(ls "$root"/rtl/ats_top*.sv | tr '\n' ' ') $work/ats_lane.stub.sv $work/ats_template.stub.sv
hierarchy -top ats_top

synth -top ats_top -flatten
dfflibmap -liberty $work/SEQ.lib
abc -liberty $work/SIMPLE.lib -liberty $work/AO.lib -liberty $work/OA.lib -liberty $work/INVBUF.lib -liberty $work/SEQ.lib
opt_clean
check -assert
tee -o $work/cells.txt stat -liberty $work/SIMPLE.lib -liberty $work/AO.lib -liberty $work/OA.lib -liberty $work/INVBUF.lib -liberty $work/SEQ.lib
SCRIPT

TMPDIR=/tmp yosys -q -l "$work/synth.log" -s "$work/synth.ys"
grep -E "cells$|Chip area" "$work/cells.txt" | head -3
