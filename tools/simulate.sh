#!/usr/bin/env bash
# $1 work folder, $2 top, then sources, defines and plusargs. Runs in four
# states with the kit's cell models and no delays; exits 1 on an error.
set -uo pipefail
work=$1
top=$2
shift 2
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# CELL MODELS
# The kit models RVT cells only. LVT and SLVT cells behave alike, so they
# take renamed copies, written at run time into the build folder.
cells=$(dirname "$work")/cells
mkdir -p "$cells"
models=("$kit"/asap7sc7p5t_*.v "$kit/empty.v")
for vt in L SL; do
  for model in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
    copy=$cells/$(basename "$model" .v)_$vt.v
    [ -s "$copy" ] || sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy"
    models+=("$copy")
  done
done

{
  for word in "$@"; do
    echo "$word"
  done
  for model in "${models[@]}"; do
    echo "-v $model"
  done
} > "$work/sources.f"

poppy sim -f "$work/sources.f" --top "$top" --seed "${SEED:-1}" -nospecify \
  --threads "${NUM_THREADS:-4}" --cache "$work/cache"
