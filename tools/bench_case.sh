#!/usr/bin/env bash
# ============================================================================
# bench_case.sh : testbench run in Poppy on edited RTL
# ============================================================================
# Usage: tools/bench_case.sh WORK_DIR SED_CASE PLUSARG...
# Prints "assertion failed: NAME" once for each assertion that failed, in
# the order of their first failures, and exits with the simulator's status.
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
case_script=$2
shift 2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

rm -rf "$work"
mkdir -p "$work/rtl"

# Edited copy of the RTL
mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
sources=()
changed=0
for file in "${rtl_files[@]}"; do
  copy=$work/rtl/$(basename "$file")
  sed -f "$case_script" "$file" > "$copy"
  cmp -s "$file" "$copy" || changed=$((changed + 1))
  sources+=("$copy")
done
if [ "$changed" -eq 0 ]; then
  echo "bench_case: $case_script changed no RTL file"
  exit 2
fi

# Option file
{
  echo "-nospecify"
  echo "-Itb"
  for file in "${sources[@]}"; do
    echo "$file"
  done
  for file in models/*.v; do
    echo "-v $file"
  done
  for library in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    echo "-v $cells/asap7sc7p5t_$library.v"
  done
  for file in "${bench_files[@]}"; do
    echo "$file"
  done
} > "$work/files.f"

# The bench's own period argument comes last, as in the sign-off runs.
status=0
timeout 900 poppy sim -f "$work/files.f" --top hbm_dcc_tb --seed 1 --threads 1 \
  "$@" "+period_ns=$period_ns" > "$work/sim.log" 2>&1 || status=$?
grep -E 'BENCH (PASS|FAIL)' "$work/sim.log" | tail -1 || true
# A failure is reported on two lines, the second naming the assertion's scope.
awk '/\[ProcAssertFail\]/ { pending = 1; next }
     pending && /Scope: / { name = $NF; sub(/.*\./, "", name); if (!(name in seen)) print "assertion failed: " name; seen[name] = 1 }
     { pending = 0 }' "$work/sim.log"
exit "$status"
