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
