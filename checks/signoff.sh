#!/usr/bin/env bash
# ============================================================================
# signoff.sh : whole sign-off run and the project's own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
cpus=${CPUS:-0-$((threads - 1))}
check_cpus=${CHECK_CPUS:-$cpus}
release=()
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && release=(--release)
base=hbm_dcc

source checks/steps.sh
mkdir -p build/signoff
BAD_CASE_LOGS=build/signoff/bad_cases

# ----------------------------------------------------------------------------
# One level: sign-off command and own checks
# ----------------------------------------------------------------------------
# The sign-off command runs on its own CPUs while the project's checks run
# on the others. SIGNOFF OPEN exits 0 while items stand in signoff/pending,
# so only the verdict line decides this step. Every check reads the level's
# own build folder and sign-off folder, and starts no layout run.
sign_off_level() {
  local level=$1
  local log=build/signoff/$level.log
  export LEVEL=$level
  export THREADS=${2:-$threads}
  step_level=$level
  echo "==== level $level"

  export CPUS=$cpus
  taskset -c "$cpus" signoff run "signoff/$level.toml" -j "$THREADS" "${release[@]}" --out "build/signoff/$level" \
    > "$log" 2>&1 &
  signoff_pid=$!
  export CPUS=$check_cpus

  step     scan_shift                 make scan-shift
  bad_case scan_shift_fails           make scan-shift-fails
  step     rate_switch                make rate-switch
  step     rate_switch_netlist        make rate-switch-netlist
  bad_case rate_switch_fails          make rate-switch-fails
  step     slvt_check                 make slvt-check
  bad_case slvt_check_fails           make slvt-check-fails
  step     fourstate                  make fourstate
  bad_case fourstate_fails            make fourstate-fails
  step     floorplan_check            make floorplan-check
  bad_case floorplan_check_fails      make floorplan-check-fails
  step     floorplan_routed           make floorplan-check-routed
  bad_case floorplan_routed_fails     make floorplan-check-routed-fails
  step     views_check                make views-check
  bad_case views_check_fails          make views-check-fails
  step     port_compare               make port-compare
  step     netlist_models             make netlist-models
  bad_case netlist_models_fails       make netlist-models-fails
  step     model                      make model
  bad_case assertions_fail            make assertions-fail
  bad_case regress_fails              make regress-fails
  step     unit_picture               make unit-picture UNIT_PICTURE_RUN="make signoff at commit $(git rev-parse --short HEAD)"
  bad_case unit_picture_fails         make unit-picture-fails
  step     signoff                    judge_signoff "$log"

  # These read the SPEF and power that the command writes, so they wait for
  # its end.
  export CPUS=$cpus
  step     clock_check                make clock-check
  bad_case clock_check_fails          make clock-check-fails
  step     hold_count                 make hold-count
  bad_case hold_count_fails           make hold-count-fails
  step     rate_switch_timed          make rate-switch-timed
  bad_case rate_switch_timed_fails    make rate-switch-timed-fails
  step     rate_switch_enables        make rate-switch-enables
  bad_case rate_switch_enables_fails  make rate-switch-enables-fails
  step_level=
}

judge_signoff() {
  local log=$1 status
  wait "$signoff_pid"
  status=$?
  grep -E '^(FAIL|OPEN|PASS) ' "$log" | grep -v '^PASS' | head -60
  tail -1 "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -q '^SIGNOFF PASS'
}

# ----------------------------------------------------------------------------
# hbm_dcc
# ----------------------------------------------------------------------------
# Every program of the run is looked up first, and a missing Debian package
# is installed, so that no step stops on one after the layout. The layout
# and the hand-off views are built before the command starts, so that no
# check rebuilds them under it.
export CPUS=$cpus
if step prerequisites make prerequisites &&
   step "$base/layout" make final LEVEL=$base THREADS="$threads" &&
   step "$base/views" make views LEVEL=$base THREADS="$threads"; then
  sign_off_level $base
fi

echo "$passed passed, $failed failed${missed:+: ${missed[*]}}"
[ "$failed" -eq 0 ]
