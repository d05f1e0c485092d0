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
rm -rf "$work"
mkdir -p "$work"
# shellcheck source=tools/sim_common.sh
source tools/sim_common.sh

mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('$design_json'))['bench']['files']))")
period_ns=$(python3 -c "import json; print(json.load(open('$design_json'))['clocks'][0]['period_ns'])")

# Edited copy of the RTL
rtl_sources bench_case "$work" "$case_script" || exit $?
rtl_cells
write_options "$work/files.f" -nospecify -Itb
printf '%s\n' "${bench_files[@]}" >> "$work/files.f"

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
