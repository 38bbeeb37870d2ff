#!/usr/bin/env bash
# $1 level, $2 routed netlist (build/LEVEL/final.v by default), $3 name of
# the run (LEVEL_routed by default), $4 wall limit in seconds (1800 by
# default). Proves the routed netlist equal to build/LEVEL/synth.v, register
# by register, with scan_en held low. EQUIV_ROOT moves the run folders out
# of build/verif.
set -uo pipefail
cd "$(dirname "$0")/.."
level=$1
golden=$(readlink -f "build/$level/synth.v")
candidate=$(readlink -f "${2:-build/$level/final.v}")
limit=${4:-1800}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# RUN FOLDER
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in a real folder with its inputs one below.
run=$(readlink -f "${EQUIV_ROOT:-build/verif/equiv}")/${3:-${level}_routed}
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

# PARTITION BOXES
# Only the port list of the reference is used, for the partitions' pins.
boxes=()
if [ "$level" = ats_top ]; then
  boxes=(--blackbox ats_lane --blackbox ats_template)
fi
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top "$level" "${library_options[@]}" "${boxes[@]}" --remove-port scan_out \
  -o "$run/in/ref.v" "${sources[@]}" > "$run/ref.log" 2>&1 || {
  tail -n 20 "$run/ref.log"
  exit 5
}
rm -f "$run/in/ref.v"

# SCAN OFF BOTH NETLISTS
# Scan outputs become wires, the flops' scan inputs are tied low and the
# partitions' scan inputs left open, then every library cell but a flop
# that drives nothing goes (lockup latches, chain buffers). Untied scan
# inputs read registers across clocks, which the pulse guard refuses. The
# partitions' own proofs hold scan_en low, so their scan inputs reach no
# compared point.
python3 - "$golden" "$run/in/synth.v" "$candidate" "$run/in/final.v" > "$run/prepare.log" <<'PYTHON' || exit 5
import re
import sys

outputs = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'}
instance_pattern = re.compile(r'^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n',
                              re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
net_pattern = re.compile(r'(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?')


def nets(expression):
    return [(name, (name + index.replace(' ', '')) if index else name)
            for name, index in net_pattern.findall(expression)]


def prepare(source, target):
    text = open(source).read()
    end = text.index(');')
    text = re.sub(r',\s*scan_out\b', '', text[:end]) + text[end:]
    text = re.sub(r'\boutput\s*\[31:0\]\s*scan_out\s*;', 'wire [31:0] scan_out;', text, count=1)
    text, tied = re.subn(r'\.SI\s*\([^()]*\)', ".SI(1'b0)", text)
    text, opened = re.subn(r'\.scan_in\s*\((\{[^}]*\}|[^()]*)\)', '.scan_in()', text)
    removed = []
    while True:
        instances = list(instance_pattern.finditer(text))
        read_bits = set()
        read_buses = set()
        for match in instances:
            library = '_ASAP7_75t_' in match.group(1)
            for pin, expression in pin_pattern.findall(match.group(3)):
                if not (library and pin in outputs):
                    for name, bit in nets(expression):
                        read_bits.add(bit)
                        if bit == name:
                            read_buses.add(name)
        for line in re.findall(r'^\s*(?:output|assign)\b[^;]*;', text, re.M):
            for name, bit in nets(line.split('=', 1)[-1] if 'assign' in line else line):
                read_bits.add(bit)
                read_buses.add(name)
        idle = []
        for match in instances:
            if '_ASAP7_75t_' not in match.group(1) or match.group(1).startswith(('DFF', 'SDF')):
                continue
            driven = [bit for pin, expression in pin_pattern.findall(match.group(3)) if pin in outputs
                      for name, bit in nets(expression)]
            if driven and not any(bit in read_bits or re.sub(r'\[\d+\]$', '', bit) in read_buses
                                  for bit in driven):
                idle.append(match)
        if not idle:
            break
        for match in reversed(idle):
            removed.append(f'{match.group(1)} {match.group(2)}')
            text = text[:match.start()] + text[match.end():]
    open(target, 'w').write(text)
    print(f'{source}: {tied} scan inputs tied low, {opened} partition scan inputs left open, '
          f'{len(removed)} idle cells removed')
    for line in removed:
        print(f'  {line}')


prepare(sys.argv[1], sys.argv[2])
prepare(sys.argv[3], sys.argv[4])
PYTHON
grep -v '^  ' "$run/prepare.log"

# JOB
{
  echo "input_paths:"
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"
  echo "  - ['in/final.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $level"
  echo "verilog_design2_top: $level"
  printf "liberty_files: ["
  separator=
  for library in "${libraries[@]}"; do
    printf "%s'%s'" "$separator" "$library"
    separator=", "
  done
  echo "]"
  echo "registers: paired"
  grep -E '^(clock|constants):' "tools/eqcheck/$level.yaml"
  echo "budget_wall_s: $limit"
  echo "threads: ${NUM_THREADS:-4}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$run/job.yaml"

# PROOF
# The wall limit of the job is backed by a hard stop a minute later.
start=$SECONDS
(cd "$run" && timeout $((limit + 60)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
grep -m1 'Verdict' "$run/run.log" | sed 's/^.*\] //'
python3 - "$run/report.json" <<'PYTHON'
import json
import re
import sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(0)
open_points = re.search(r'(\d+) compare points are not decided', report.get('hints', ''))
if open_points:
    print(f'{open_points.group(1)} compare points undecided')
PYTHON
echo "$level routed: exit $status after $((SECONDS - start)) s (log in $run/run.log)"
exit $status
