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
# ECO 1: patched sources, testbench and early checks
# ----------------------------------------------------------------------------
# The patched bench, the synthesis of the patched RTL and the early checks on
# that netlist run while release 1.1 is placed, each on CPUs of its own when
# the machine has more than the placement's threads. CI places no ECO, so
# the early checks read the level's synthesized netlist.
threads=${THREADS:-8}
mapfile -t cpu_list < <(python3 -c "import os; print('\n'.join(map(str, sorted(os.sched_getaffinity(0)))))")
if [ "${#cpu_list[@]}" -gt "$threads" ]; then
  place_list=("${cpu_list[@]:0:threads}")
  eco_list=("${cpu_list[@]:threads}")
else
  place_list=("${cpu_list[@]}")
  eco_list=("${cpu_list[@]}")
fi
place_cpus=$(IFS=,; echo "${place_list[*]}")
eco_cpus=$(IFS=,; echo "${eco_list[*]}")
eco_jobs=${#eco_list[@]}

eco_checks() {
  taskset -c "$eco_cpus" signoff run signoff/hbm_dcc_eco1.toml --only lock,design,bench -j "$eco_jobs" \
    --out build/signoff_ci_eco1 > build/signoff_ci_eco1.log 2>&1
  echo $? > build/signoff_ci_eco1.status
  { make synth LEVEL=hbm_dcc_eco1 THREADS="$eco_jobs" CPUS="$eco_cpus" &&
    taskset -c "$eco_cpus" signoff run signoff/hbm_dcc_eco1.toml -j "$eco_jobs" --early build/hbm_dcc_eco1/synth.v; } \
    > build/signoff_ci_eco1_early.log 2>&1
  echo $? > build/signoff_ci_eco1_early.status
}

# verdict LOG STATUS_FILE
verdict() {
  grep -E '^(FAIL|PASS|OPEN) ' "$1"
  tail -1 "$1"
  [ "$(cat "$2" 2>/dev/null)" = 0 ]
}

rm -f build/signoff_ci_eco1.status build/signoff_ci_eco1_early.status
eco_pid=
if step eco1_sources make sources LEVEL=hbm_dcc_eco1; then
  eco_checks &
  eco_pid=$!
fi

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------
# Each layout stage fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
step place make place THREADS="$threads" CPUS="$place_cpus"
if [ -f build/hbm_dcc/placed.def ]; then
  step equivalence make equivalence
  step early make early
  step floorplan_check make floorplan-check
  step floorplan_check_fails make floorplan-check-fails
else
  for name in equivalence early floorplan_check floorplan_check_fails; do
    echo "FAIL $name (no placed design)"
    failed=$((failed + 1))
  done
fi

[ -n "$eco_pid" ] && wait "$eco_pid"
step eco1_bench verdict build/signoff_ci_eco1.log build/signoff_ci_eco1.status
step eco1_early verdict build/signoff_ci_eco1_early.log build/signoff_ci_eco1_early.status

# ----------------------------------------------------------------------------
# Four-state reset simulation and SLVT share
# ----------------------------------------------------------------------------
step fourstate make fourstate
step fourstate_fails make fourstate-fails
step slvt_check make slvt-check
step slvt_check_fails make slvt-check-fails

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
