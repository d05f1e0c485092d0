#!/usr/bin/env bash
# ============================================================================
# run.sh : formal proof of mutant 8 and its bad case
# ============================================================================
# Usage: checks/mutant8/run.sh WORK_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$1
here=$PWD/checks/mutant8
time_limit=1200
mkdir -p "$work"
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The scheduler's own assertions use SVA that the reader does not take and
# speak of neighbours that the miter leaves free, so its copy drops them.
sed '/^  \/\/ Assertions$/,/^endmodule$/{/^endmodule$/!d}' rtl/scheduler.sv > "$work/scheduler.sv"
if cmp -s rtl/scheduler.sv "$work/scheduler.sv" || grep -q 'assert' "$work/scheduler.sv"; then
  echo "mutant8: the scheduler's assertions were not removed"
  exit 1
fi

mutate() {
  local case_name=$1
  local edit=$2
  mkdir -p "$work/$case_name"
  sed -f "$edit" rtl/req_decode.sv | sed 's/^module req_decode$/module req_decode_m8/' \
    > "$work/$case_name/req_decode_m8.sv"
  sed 's/^module req_decode$/module req_decode_m8/' rtl/req_decode.sv > "$work/$case_name/unchanged.sv"
  if cmp -s "$work/$case_name/unchanged.sv" "$work/$case_name/req_decode_m8.sv" \
     || ! grep -q '^module req_decode_m8$' "$work/$case_name/req_decode_m8.sv"; then
    echo "mutant8: $edit left req_decode unchanged"
    exit 1
  fi
}

mutate proof "$here/mutant8.sed"
mutate bad tests/cases/control_valid_held.sed

# ----------------------------------------------------------------------------
# SBY tasks
# ----------------------------------------------------------------------------
# Arrays are read as registers, which the miter compares whole. Function
# calls in clocked blocks leave x on their unused paths, and the indexed
# part-selects of row_addr become x out of range once mapped. Both pairs
# take zero there, before the SMT writer sees them.
write_sby() {
  local case_name=$1
  local options=$2
  local lemmas=$3
  cat > "$work/$case_name.sby" <<EOF
[options]
$options
timeout $time_limit

[engines]
smtbmc yices

[script]
read_slang --no-implicit-memories -G LEMMAS=$lemmas dcc_pkg.sv req_decode.sv req_decode_m8.sv scheduler.sv dcc_clock_gate.sv clock_gate_cell.sv miter.sv --top mutant8_miter
prep -top mutant8_miter
techmap t:\$shiftx
setundef -zero

[files]
$PWD/rtl/dcc_pkg.sv
$PWD/rtl/req_decode.sv
req_decode_m8.sv $work/$case_name/req_decode_m8.sv
$work/scheduler.sv
$PWD/rtl/dcc_clock_gate.sv
$here/clock_gate_cell.sv
$here/miter.sv
EOF
}

write_sby proof $'mode prove\ndepth 1' 1
write_sby bad $'mode bmc\ndepth 12' 0

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run_sby() {
  local case_name=$1
  local start=$SECONDS
  local status=0
  timeout $((time_limit + 300)) sby -f -d "$work/$case_name/sby" "$work/$case_name.sby" \
    > "$work/$case_name.log" 2>&1 || status=$?
  elapsed=$((SECONDS - start))
  verdict=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$work/$case_name.log" | tail -1 || true)
  if [ "$status" -ne 0 ] && [ -z "$verdict" ]; then
    verdict="sby exit $status"
  fi
}

failed=0

run_sby proof
if [ "$verdict" = "DONE (PASS, rc=0)" ] && grep -q 'successful proof by k-induction' "$work/proof.log"; then
  echo "pass  proof  mutant 8 unobservable, k-induction at depth 1, ${elapsed} s"
else
  echo "FAIL  proof  ${verdict:-no verdict} after ${elapsed} s, see $work/proof.log"
  failed=$((failed + 1))
fi

# The bad case passes only on a counterexample at the ports, with a trace.
run_sby bad
failure=$(grep -o 'failed assertion mutant8_miter.a_ports .* step [0-9]*' "$work/bad.log" | head -1 || true)
if [ "$verdict" = "DONE (FAIL, rc=2)" ] && [ -n "$failure" ] \
   && [ -s "$work/bad/sby/engine_0/trace.vcd" ]; then
  echo "pass  bad    control_valid_held seen at the ports, step ${failure##* }, ${elapsed} s"
else
  echo "FAIL  bad    ${verdict:-no verdict} after ${elapsed} s, no counterexample at the ports, see $work/bad.log"
  failed=$((failed + 1))
fi

echo "mutant8: $((2 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
