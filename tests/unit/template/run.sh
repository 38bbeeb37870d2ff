#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${TEMPLATE_BUILD:-$root/build/template}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

python3 "$root/tests/unit/template/gen_vectors.py" "$work/vectors" --seed "${SEED:-1}"

verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_template --Mdir "$work/obj" -o tb_template \
  "$root/rtl/ats_pkg.sv" "$root/rtl/ats_kernel_pkg.sv" \
  "$root"/rtl/ats_template*.sv "$root"/rtl/ats_sram_sp*.sv \
  "$root/rtl/ats_clock_gate.sv" "$root/rtl/ats_lockup.sv" \
  "$root"/tb/models/fakeram_256x128.sv "$root"/tb/models/fakeram7_256x32.sv "$root"/tb/models/fakeram_32x46.sv \
  -v "$cells" \
  "$root/tests/unit/template/tb_template.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

# Registers and memories start at random values, so that a missing reset shows.
sim() {
  "$work/obj/tb_template" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" "$@"
}
status=0

echo "== units, pipe reset, BIST, units"
sim +vectors="$work/vectors" | tee "$work/units.log" | grep -v "^- " || status=1

echo "== BIST, 256x32 row 2 bit 17 stuck at 1"
sim +vectors="$work/vectors" +bist_only \
  +stuck_macro=tb_template.dut.u_store.g_above[2].u_narrow.u_ram +stuck_bit=17 +stuck_value=1 \
  +stuck_index=6 | grep -v "^- " || status=1

echo "== BIST, left column 1 word 17 bit 45 stuck at 0"
sim +vectors="$work/vectors" +bist_only \
  +stuck_macro=tb_template.dut.u_store.g_left[1].u_column.u_ram +stuck_addr=17 +stuck_bit=45 +stuck_value=0 \
  +stuck_index=9 | grep -v "^- " || status=1

# The checks must fail on wrong expectations.
echo "== a wrong pairing and a wrong stored word must fail"
bad=$work/vectors_bad
rm -rf "$bad"
cp -r "$work/vectors" "$bad"
python3 - "$bad" <<'PY'
import pathlib, sys
folder = pathlib.Path(sys.argv[1])
units = (folder / "units.mem").read_text().split()
word = int(units[5], 16) ^ (1 << 22)
units[5] = f"{word:011x}"
(folder / "units.mem").write_text("\n".join(units) + "\n")
above = (folder / "store2_above.mem").read_text().split()
masks = (folder / "store2_above_mask.mem").read_text().split()
index = next(i for i, m in enumerate(masks) if int(m, 16))
above[index] = f"{int(above[index], 16) ^ (1 << 3):040x}"
(folder / "store2_above.mem").write_text("\n".join(above) + "\n")
PY
if sim +vectors="$bad" > "$work/bad.log" 2>&1; then
  echo "FAIL: corrupted vectors passed"
  status=1
else
  grep -c "ERROR" "$work/bad.log" | sed 's/^/errors reported: /'
  grep "ERROR" "$work/bad.log" | head -3
fi

echo "== BIST with a stuck bit but no failure expected must fail"
if sim +vectors="$work/vectors" +bist_only \
  +stuck_macro=tb_template.dut.u_store.g_above[0].u_wide.u_ram +stuck_bit=0 +stuck_value=1 > "$work/bad_bist.log" 2>&1; then
  echo "FAIL: a stuck bit went unnoticed"
  status=1
else
  grep "ERROR" "$work/bad_bist.log" | head -2
fi

if [ "$status" -ne 0 ]; then
  echo "template unit tests FAILED"
else
  echo "template unit tests passed"
fi
exit "$status"
