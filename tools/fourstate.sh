#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : four-state reset simulation in Poppy
# ============================================================================
# Usage: tools/fourstate.sh WORK_DIR [SED_CASE]
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
case_script=${2:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
bench=checks/fourstate/hbm_dcc_fourstate_tb.sv

rm -rf "$work"
mkdir -p "$work/rtl"

# RTL list, or its edited copy for a bad case
mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
sources=()
changed=0
for file in "${rtl_files[@]}"; do
  if [ -n "$case_script" ]; then
    copy=$work/rtl/$(basename "$file")
    sed -f "$case_script" "$file" > "$copy"
    cmp -s "$file" "$copy" || changed=$((changed + 1))
    sources+=("$copy")
  else
    sources+=("$file")
  fi
done
if [ -n "$case_script" ] && [ "$changed" -eq 0 ]; then
  echo "fourstate: $case_script changed no RTL file"
  exit 2
fi

# Option file
{
  echo "-nospecify"
  for file in "${sources[@]}"; do
    echo "$file"
  done
  for file in models/*.v; do
    echo "-v $file"
  done
  for library in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    echo "-v $cells/asap7sc7p5t_$library.v"
  done
  echo "$bench"
} > "$work/files.f"

# Poppy exits 1 on $error, and a run that ends early is a fail too.
status=0
timeout 600 poppy sim -f "$work/files.f" --top hbm_dcc_fourstate_tb --seed 1 --threads 1 \
  > "$work/fourstate.log" 2>&1 || status=$?
grep -E '^fourstate: |unknown|Error|error' "$work/fourstate.log" | head -12 || true
if [ "$status" -eq 0 ] && ! grep -q '^fourstate: [0-9]* samples, 0 unknown, DFI init complete ' "$work/fourstate.log"; then
  echo "fourstate: the run ended without its summary"
  status=1
fi
exit "$status"
