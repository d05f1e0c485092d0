#!/usr/bin/env bash
# ============================================================================
# fire.sh : every bad case trips its own assertion
# ============================================================================
# Usage: checks/assertions/fire.sh WORK_DIR [CASE...]
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$1
shift
mkdir -p "$work"
wanted=" $* "
fired=0
missed=0

while read -r case_name assertion plusargs; do
  case "$case_name" in ''|'#'*) continue ;; esac
  if [ "$wanted" != "  " ] && [[ "$wanted" != *" $case_name "* ]]; then
    continue
  fi

  # A case passes only if the run fails and its first failed assertion is
  # the expected one, so that no later symptom stands in for it.
  # shellcheck disable=SC2086
  tools/bench_case.sh "$work/$case_name" "tests/cases/$case_name.sed" $plusargs \
    > "$work/$case_name.log" 2>&1
  status=$?
  first=$(grep -m1 '^assertion failed: ' "$work/$case_name.log" | cut -d' ' -f3)
  if [ "$status" -ne 0 ] && [ "$first" = "$assertion" ]; then
    echo "fired  $assertion  $case_name"
    fired=$((fired + 1))
  else
    echo "FAIL   $assertion  $case_name (exit $status)"
    sed 's/^/       /' "$work/$case_name.log"
    missed=$((missed + 1))
  fi
done < checks/assertions/cases.txt

echo "assertions: $fired fired, $missed not"
if [ "$fired" -eq 0 ] || [ "$missed" -ne 0 ]; then
  exit 1
fi
