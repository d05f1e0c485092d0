#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks of every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build

source checks/steps.sh

# ----------------------------------------------------------------------------
# Sign-off: lock, design, testbench, mutants and coverage
# ----------------------------------------------------------------------------
step signoff_bench signoff run signoff/hbm_dcc.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------
# Each layout stage fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
step place make place THREADS="${THREADS:-8}"
if [ -f build/hbm_dcc/placed.def ]; then
  step equivalence make equivalence
  step early make early
  step floorplan_check make floorplan-check
  bad_case floorplan_check_fails make floorplan-check-fails
else
  for name in equivalence early floorplan_check floorplan_check_fails; do
    echo "FAIL $name (no placed design)"
    failed=$((failed + 1))
  done
fi

# ----------------------------------------------------------------------------
# Four-state reset simulation and SLVT share
# ----------------------------------------------------------------------------
step fourstate make fourstate
bad_case fourstate_fails make fourstate-fails
step slvt_check make slvt-check
bad_case slvt_check_fails make slvt-check-fails

# ----------------------------------------------------------------------------
# Lookup of the programs that make signoff runs, on its bad case
# ----------------------------------------------------------------------------
bad_case prerequisites_fails make prerequisites-fails

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
