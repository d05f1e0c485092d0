#!/usr/bin/env bash
# ============================================================================
# rate_switch.sh : rate-switch simulation and ctl_clk phases in Poppy
# ============================================================================
# Usage: tools/rate_switch.sh WORK_DIR rtl [SED_CASE]
#        tools/rate_switch.sh WORK_DIR netlist NETLIST
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
mode=$2
argument=${3:-}
bench_dir=checks/rate_switch
limit=${RATE_SWITCH_LIMIT:-900}

rm -rf "$work"
mkdir -p "$work"
# shellcheck source=tools/sim_common.sh
source tools/sim_common.sh

# ----------------------------------------------------------------------------
# Design sources and cell models
# ----------------------------------------------------------------------------
options=(-nospecify)
case $mode in
  rtl)
    runs=${RATE_SWITCH_RUNS:-8}
    note="RTL${argument:+ edited by $argument}"
    rtl_sources "rate switch" "$work" "$argument" || exit $?
    rtl_cells
    ;;
  netlist)
    runs=${RATE_SWITCH_RUNS:-4}
    note="netlist $argument, zero-delay cells (glitches from cell delays are not seen)"
    if [ ! -s "$argument" ]; then
      echo "rate switch: netlist $argument is missing"
      exit 1
    fi
    python3 $bench_dir/clock_probes.py "$argument" --output "$work/rate_switch_probes.svh"
    options+=("+define+RATE_SWITCH_PROBES" "+incdir+$work")
    sources=(rtl/dcc_pkg.sv "$argument")
    netlist_cells "$work"
    ;;
  *)
    echo "rate switch: mode $mode is neither rtl nor netlist"
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Option file
# ----------------------------------------------------------------------------
write_options "$work/files.f" "${options[@]}"
printf '%s\n' tb/ref_model.sv tb/dram_model.sv tb/phy_model.sv tb/noc_agent.sv \
  $bench_dir/clock_phase_monitor.sv $bench_dir/hbm_dcc_rate_switch_tb.sv >> "$work/files.f"

# ----------------------------------------------------------------------------
# Runs, hbm_b offsets spread over one hbm_b period
# ----------------------------------------------------------------------------
# Poppy exits 1 on $error, and a run that ends without its summary is a fail.
status=0
summary=$work/rate_switch.txt
: > "$summary"
for run in $(seq 1 "$runs"); do
  offset=$(awk -v run="$run" -v runs="$runs" 'BEGIN { printf "%.3f", (run - 1 + 0.382) * 1666.7 / runs }')
  log=$work/run_$run.log
  start=$(date +%s)
  result=0
  timeout "$limit" poppy sim -f "$work/files.f" --top hbm_dcc_rate_switch_tb --seed "$run" --threads 1 \
    +seed="$run" +offset_b="$offset" > "$log" 2>&1 || result=$?
  seconds=$(( $(date +%s) - start ))
  line=$(grep -m1 '^rate_switch: summary ' "$log" || true)
  grep -q '^rate_switch: figures ' "$log" || line=""
  if [ "$result" -eq 0 ] && { [ -z "$line" ] || ! grep -q '^RATE SWITCH PASS' "$log"; }; then
    result=1
  fi
  if [ "$result" -ne 0 ]; then
    status=1
    grep -E 'ERROR|Error|error:|RATE SWITCH' "$log" | grep -v warning | head -12 || true
    echo "run $run: FAIL (exit $result, $seconds s) ${line#rate_switch: }" | tee -a "$summary"
  else
    echo "run $run: pass ($seconds s) ${line#rate_switch: }" | tee -a "$summary"
  fi
done

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
awk -v note="$note" -v status="$status" -v launched="$runs" '
  / figures / {
    for (i = 1; i <= NF; i++) {
      split($i, pair, "=")
      value[pair[1]] = pair[2]
    }
    switches += value["switches"]
    lines    += value["lines"]
    for (key in value)
      if (key ~ /^(leaf_)?min_/ && (!(key in least) || value[key] + 0 < least[key] + 0))
        least[key] = value[key]
    runs++
  }
  END {
    printf "rate switch (%s): %d of %d runs reported, %d switches, %d data lines checked, min high %.3f ps and min low %.3f ps at the mux output (%.3f ps across a switch), %.3f ps and %.3f ps at the leaf, limit 500 ps: %s\n",
           note, runs, launched, switches, lines, least["min_high"], least["min_low"], least["min_switch_low"],
           least["leaf_min_high"], least["leaf_min_low"], status == 0 ? "PASS" : "FAIL"
  }' "$work"/run_*.log | tee -a "$summary"
exit "$status"
