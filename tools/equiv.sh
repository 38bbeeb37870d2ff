#!/usr/bin/env bash
# $1 level, $2 netlist (build/LEVEL/synth.v by default), $3 name of the run
# (the level by default). Proves the netlist equal to the RTL of design.json,
# with the scan outputs taken off both. EQUIV_ROOT moves the run folders out
# of build/verif.
set -uo pipefail
cd "$(dirname "$0")/.."
level=$1
netlist=$(readlink -f "${2:-build/$level/synth.v}")
stages=$(dirname "$netlist")/stages
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# RUN FOLDER
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
run=$(readlink -f "${EQUIV_ROOT:-build/verif/equiv}")/${3:-$level}
rm -rf "$run"
mkdir -p "$run/in"

# LIBRARIES
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for macro in fakeregfile_64x64 fakeram_256x128 fakeram7_256x32 fakeram_32x46 fakeregfile_32x46; do
  libraries+=("$lib_dir/$macro.lib")
done

# REFERENCE
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
boxes=()
if [ "$level" = ats_top ]; then
  boxes=(--blackbox ats_lane --blackbox ats_template)
fi
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top "$level" "${library_options[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$run/in/findings.txt" -o "$run/in/ref.v" "${sources[@]}" > "$run/ref.log" 2>&1 || {
  tail -n 20 "$run/ref.log"
  exit 5
}

# NETLIST WITHOUT SCAN OUTPUTS
python3 - "$netlist" "$run/in/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
end = text.index(');')
text = re.sub(r',\s*scan_out\b', '', text[:end]) + text[end:]
text = re.sub(r'\boutput\s*\[31:0\]\s*scan_out\s*;', 'wire [31:0] scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PYTHON
if [ -d "$stages" ]; then
  cp -r "$stages" "$run/in/stages"
fi

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  printf "liberty_files: ["
  separator=
  for library in "${libraries[@]}"; do
    printf "%s'%s'" "$separator" "$library"
    separator=", "
  done
  echo "]"
  cat "tools/eqcheck/$level.yaml"
  [ -d "$run/in/stages" ] && echo "hints: ['in/stages']"
  echo "threads: ${NUM_THREADS:-4}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$run/job.yaml"

start=$SECONDS
(cd "$run" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
grep -m1 'Verdict' "$run/run.log" | sed 's/^.*\] //'
echo "$level: exit $status after $((SECONDS - start)) s (log in $run/run.log)"
exit $status
