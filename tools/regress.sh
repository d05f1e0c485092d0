#!/usr/bin/env bash
# ============================================================================
# regress.sh : testbench seed regression in Poppy or Verilator
# ============================================================================
# Usage: tools/regress.sh WORK_DIR LIST [SED_CASE]
# LIST rows are "SIMULATOR TEST START SEED..." with SIMULATOR poppy or
# verilator and START x (four states, or zeros in Verilator) or random. With
# SED_CASE the RTL is edited first, as in tools/bench_case.sh.
set -uo pipefail
cd "$(dirname "$0")/.."

work=$1
list=$2
case_script=${3:-}
jobs=${REGRESS_JOBS:-4}
timeout_s=${REGRESS_TIMEOUT:-900}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
design_json=${DESIGN_JSON:-design.json}

rm -rf "$work"
mkdir -p "$work/runs"

# The figures name the commit whose RTL and bench were run
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
git diff --quiet HEAD -- rtl tb models eco "$design_json" 2>/dev/null || commit="$commit with local changes"


# ----------------------------------------------------------------------------
# Sources, edited when a case is given
# ----------------------------------------------------------------------------
mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('$design_json'))['files']))")
mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('$design_json'))['bench']['files']))")
period_ns=$(python3 -c "import json; print(json.load(open('$design_json'))['clocks'][0]['period_ns'])")
if [ ${#rtl_files[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ] || [ -z "$period_ns" ]; then
  echo "regress: $design_json gives no RTL, bench or clock"
  exit 2
fi

sources=()
if [ -n "$case_script" ]; then
  mkdir -p "$work/rtl"
  changed=0
  for file in "${rtl_files[@]}"; do
    copy=$work/rtl/$(basename "$file")
    sed -f "$case_script" "$file" > "$copy"
    cmp -s "$file" "$copy" || changed=$((changed + 1))
    sources+=("$copy")
  done
  if [ "$changed" -eq 0 ]; then
    echo "regress: $case_script changed no RTL file"
    exit 2
  fi
else
  sources=("${rtl_files[@]}")
fi

libraries=()
for file in models/*.v; do
  libraries+=(-v "$file")
done
for library in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  libraries+=(-v "$cells/asap7sc7p5t_$library.v")
done

{
  echo "-nospecify"
  echo "-Itb"
  printf '%s\n' "${sources[@]}" "${libraries[@]}" "${bench_files[@]}"
} > "$work/files.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
grep -vE '^[[:space:]]*(#|$)' "$list" | while read -r simulator test start seeds; do
  for seed in $seeds; do
    echo "$simulator $test $start $seed"
  done
done > "$work/rows.txt"
if [ ! -s "$work/rows.txt" ]; then
  echo "regress: $list holds no run"
  exit 2
fi
for tool in timeout $(cut -d' ' -f1 "$work/rows.txt" | sort -u); do
  if ! command -v "$tool" > /dev/null; then
    echo "regress: $tool not found"
    exit 2
  fi
done

# The Verilator model is built once, as the sign-off bench check builds it.
if grep -q '^verilator ' "$work/rows.txt"; then
  echo "regress: building the Verilator model"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module hbm_dcc_tb \
       -Mdir "$work/verilator" -j "$jobs" -o bench "${sources[@]}" "${libraries[@]}" \
       "${bench_files[@]}" > "$work/verilator.log" 2>&1; then
    tail -20 "$work/verilator.log"
    echo "regress: Verilator build failed"
    exit 2
  fi
fi

# One run: the log, then a line "STATUS SIMULATOR TEST START SEED EXIT SECONDS"
run_one() {
  local simulator=$1 test=$2 start=$3 seed=$4
  local name=$simulator.$test.$start.$seed
  local log=$work/runs/$name.log
  local begin status verdict result
  local options=()
  begin=$(date +%s%N)
  if [ "$simulator" = poppy ]; then
    [ "$start" = random ] && options=(--two-state="random:$seed" --two-state-module hbm_dcc)
    timeout "$timeout_s" poppy sim -f "$work/files.f" --top hbm_dcc_tb --seed "$seed" --threads 1 \
      --cache "$work/poppy_cache" "${options[@]}" "+test=$test" "+seed=$seed" \
      "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
  else
    [ "$start" = random ] && options=(+verilator+rand+reset+2 "+verilator+seed+$seed")
    timeout "$timeout_s" "$work/verilator/bench" "${options[@]}" "+test=$test" "+seed=$seed" \
      "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
  fi

  # A run passes only on exit 0 with BENCH PASS as its last verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
  fi
  printf '%s %s %s %s %s %s %d.%d\n' "$result" "$simulator" "$test" "$start" "$seed" "$status" \
    $(( ($(date +%s%N) - begin) / 1000000000 )) $(( ($(date +%s%N) - begin) / 100000000 % 10 ))
}
export -f run_one
export work timeout_s period_ns

echo "regress: $(wc -l < "$work/rows.txt") runs, $jobs at a time"
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$work/rows.txt" > "$work/results.txt"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ "$(wc -l < "$work/results.txt")" -ne "$(wc -l < "$work/rows.txt")" ]; then
  echo "regress: $(wc -l < "$work/results.txt") results for $(wc -l < "$work/rows.txt") runs"
  exit 2
fi
python3 - "$work/results.txt" "$commit" "${case_script:-none}" "$work/rows.txt" > "$work/summary.txt" <<'EOF'
import sys
from collections import OrderedDict

rows = [line.split() for line in open(sys.argv[1]) if line.strip()]
groups = OrderedDict()
for simulator, test, start, seed in (line.split() for line in open(sys.argv[4]) if line.strip()):
    groups.setdefault((simulator, test, start), {"runs": 0, "seeds": set(), "failed": [], "seconds": 0.0})
for result, simulator, test, start, seed, status, seconds in rows:
    group = groups.setdefault((simulator, test, start), {"runs": 0, "seeds": set(), "failed": [], "seconds": 0.0})
    group["runs"] += 1
    group["seeds"].add(int(seed))
    group["seconds"] += float(seconds)
    if result != "pass":
        group["failed"].append(int(seed))

failures = sum(len(g["failed"]) for g in groups.values())
seeds = set().union(*(g["seeds"] for g in groups.values()))
print(f"commit    {sys.argv[2]}")
print(f"rtl case  {sys.argv[3]}")
print(f"runs      {len(rows)}")
print(f"seeds     {len(seeds)} ({min(seeds)} to {max(seeds)})")
print(f"failures  {failures}")
print()
print(f"{'simulator':<10} {'test':<12} {'start':<7} {'runs':>5} {'seeds':>5} {'failed':>6} {'seconds':>8}  failing seeds")
for (simulator, test, start), g in groups.items():
    failed = " ".join(str(s) for s in sorted(g["failed"]))
    print(f"{simulator:<10} {test:<12} {start:<7} {g['runs']:>5} {len(g['seeds']):>5} {len(g['failed']):>6} "
          f"{g['seconds']:>8.1f}  {failed}")
EOF
cat "$work/summary.txt"

if grep -q '^FAIL ' "$work/results.txt"; then
  echo "regress: FAIL, logs in $work/runs"
  exit 1
fi
echo "regress: PASS"
