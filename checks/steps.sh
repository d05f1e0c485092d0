# ============================================================================
# steps.sh : named check steps with a pass and fail count
# ============================================================================

passed=0
failed=0
missed=()
step_level=
step() {
  local name=${step_level:+$step_level/}$1
  shift
  echo "==== $name"
  if "$@"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
    missed+=("$name")
  fi
}

# A bad case runs a check on a kept bad input, and passes only if the check
# fails there as it must. The check's own FAIL lines are then the expected
# result, so the step's output goes to a log of its own, and the run's output
# gives only the step's verdict and the log's name. When the step fails, the
# end of its log is shown.
BAD_CASE_LOGS=${BAD_CASE_LOGS:-build/bad_cases}
bad_case() {
  local name=${step_level:+$step_level/}$1
  shift
  local log=$BAD_CASE_LOGS/${name//\//.}.log
  mkdir -p "$BAD_CASE_LOGS"
  echo "==== $name (bad case)"
  if "$@" > "$log" 2>&1; then
    echo "PASS $name: the check failed on its bad input as it must ($log)"
    passed=$((passed + 1))
  else
    tail -n 40 "$log"
    echo "FAIL $name: the bad case did not give the failure it must ($log)"
    failed=$((failed + 1))
    missed+=("$name")
  fi
}
