#!/usr/bin/env bash
# ============================================================================
# signoff.sh : whole sign-off run and the project's own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
cpus=${CPUS:-0-$((threads - 1))}
check_cpus=${CHECK_CPUS:-$cpus}
out=build/signoff/hbm_dcc
release=()
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && release=(--release)

source checks/steps.sh

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
# The sign-off command runs on its own CPUs while the project's checks run
# on the others. SIGNOFF OPEN exits 0 while items stand in signoff/pending,
# so only the verdict line decides this step.
mkdir -p build/signoff
taskset -c "$cpus" signoff run signoff/hbm_dcc.toml -j "$threads" "${release[@]}" --out "$out" \
  > build/signoff/hbm_dcc.log 2>&1 &
signoff_pid=$!
export CPUS=$check_cpus

judge_signoff() {
  wait "$signoff_pid"
  local status=$?
  grep -E '^(FAIL|OPEN|PASS) ' build/signoff/hbm_dcc.log | grep -v '^PASS' | head -60
  tail -1 build/signoff/hbm_dcc.log
  [ $status -eq 0 ] && tail -1 build/signoff/hbm_dcc.log | grep -q '^SIGNOFF PASS'
}

# ----------------------------------------------------------------------------
# Own checks of the routed design
# ----------------------------------------------------------------------------
step scan_shift                 make scan-shift
step scan_shift_fails           make scan-shift-fails
step rate_switch                make rate-switch
step rate_switch_netlist        make rate-switch-netlist
step rate_switch_fails          make rate-switch-fails
step slvt_check                 make slvt-check
step slvt_check_fails           make slvt-check-fails
step fourstate                  make fourstate
step fourstate_fails            make fourstate-fails
step floorplan_check            make floorplan-check
step floorplan_check_fails      make floorplan-check-fails
step floorplan_routed           make floorplan-check-routed
step floorplan_routed_fails     make floorplan-check-routed-fails
step views_check                make views-check
step views_check_fails          make views-check-fails
step port_compare               make port-compare
step model                      make model
step assertions_fail            make assertions-fail
step regress_fails              make regress-fails
step unit_picture               make unit-picture UNIT_PICTURE_RUN="make signoff at commit $(git rev-parse --short HEAD)"
step unit_picture_fails         make unit-picture-fails
step signoff                    judge_signoff

# ----------------------------------------------------------------------------
# Checks on the sign-off command's parasitics
# ----------------------------------------------------------------------------
# These read the SPEF and power that the command writes, so they wait for its
# end.
export CPUS=$cpus
step clock_check                make clock-check
step clock_check_fails          make clock-check-fails
step hold_count                 make hold-count
step hold_count_fails           make hold-count-fails
step rate_switch_timed          make rate-switch-timed
step rate_switch_timed_fails    make rate-switch-timed-fails
step rate_switch_enables        make rate-switch-enables
step rate_switch_enables_fails  make rate-switch-enables-fails

echo "$passed passed, $failed failed${missed:+: ${missed[*]}}"
[ "$failed" -eq 0 ]
