#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : four-state reset simulation in Poppy
# ============================================================================
# Usage: tools/fourstate.sh WORK_DIR [SED_CASE]
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
case_script=${2:-}
bench=checks/fourstate/hbm_dcc_fourstate_tb.sv

rm -rf "$work"
mkdir -p "$work"
# shellcheck source=tools/sim_common.sh
source tools/sim_common.sh

# RTL list, or its edited copy for a bad case
rtl_sources fourstate "$work" "$case_script" || exit $?
rtl_cells
write_options "$work/files.f" -nospecify
echo "$bench" >> "$work/files.f"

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
