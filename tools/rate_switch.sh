#!/usr/bin/env bash
# ============================================================================
# rate_switch.sh : rate-switch simulation and ctl_clk phases in Poppy
# ============================================================================
# Usage: tools/rate_switch.sh WORK_DIR rtl [SED_CASE]
#        tools/rate_switch.sh WORK_DIR netlist NETLIST
#        tools/rate_switch.sh WORK_DIR timed NETLIST SDF min|max [SED_CASE]
# In timed mode SED_CASE edits a copy of the SDF.
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
mode=$2
argument=${3:-}
# A level whose testbench is patched names a patched copy of the bench.
bench_dir=${RATE_SWITCH_BENCH_DIR:-checks/rate_switch}
limit=${RATE_SWITCH_LIMIT:-900}

rm -rf "$work"
mkdir -p "$work"
# shellcheck source=tools/sim_common.sh
source tools/sim_common.sh

# ----------------------------------------------------------------------------
# Design sources and cell models
# ----------------------------------------------------------------------------
options=(-nospecify)
run_options=()
case $mode in
  rtl)
    runs=${RATE_SWITCH_RUNS:-8}
    note="RTL${argument:+ edited by $argument}"
    rtl_sources "rate switch" "$work" "$argument" || exit $?
    rtl_cells
    ;;
  netlist | timed)
    if [ ! -s "$argument" ]; then
      echo "rate switch: netlist $argument is missing"
      exit 1
    fi
    if [ "$mode" = netlist ]; then
      runs=${RATE_SWITCH_RUNS:-4}
      note="netlist $argument, zero-delay cells (glitches from cell delays are not seen)"
    else
      runs=${RATE_SWITCH_RUNS:-4}
      sdf=${4:-}
      delays=${5:-}
      sdf_case=${6:-}
      if [ ! -s "$sdf" ]; then
        echo "rate switch: SDF $sdf is missing"
        exit 1
      fi
      if [ "$delays" != min ] && [ "$delays" != max ]; then
        echo "rate switch: delay set '$delays' is neither min nor max"
        exit 2
      fi
      if [ -n "$sdf_case" ]; then
        sed -f "$sdf_case" "$sdf" > "$work/case.sdf"
        if cmp -s "$sdf" "$work/case.sdf"; then
          echo "rate switch: $sdf_case changed nothing in $sdf"
          exit 2
        fi
        sdf=$work/case.sdf
      fi
      note="netlist $argument, $delays delays of $sdf${sdf_case:+ edited by $sdf_case}"

      # The specify blocks carry the SDF delays and timing checks. A
      # violation only goes to the report and never drives a notifier,
      # because the synchronizers meet asynchronous data by design and an
      # unknown there would end the run.
      macros=$(echo "${MACROS:-fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256}" | tr ' ' ',')
      options=(-sdf "$delays:hbm_dcc_rate_switch_tb.dut=$sdf" -sdf_macro "$macros" +no_notifier)
      run_options=(+timed)
    fi
    python3 $bench_dir/clock_probes.py "$argument" --note "$note" --output "$work/rate_switch_probes.svh"
    options+=("+define+RATE_SWITCH_PROBES" "+incdir+$work")
    sources=(rtl/dcc_pkg.sv "$argument")
    netlist_cells "$work"
    ;;
  *)
    echo "rate switch: mode $mode is neither rtl, netlist nor timed"
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Option file
# ----------------------------------------------------------------------------
write_options "$work/files.f" "${options[@]}"
bench_models || { echo "rate switch: $design_json names no bench models"; exit 1; }
printf '%s\n' "${models[@]}" $bench_dir/clock_phase_monitor.sv $bench_dir/hbm_dcc_rate_switch_tb.sv >> "$work/files.f"

# ----------------------------------------------------------------------------
# Timing checks of a timed run
# ----------------------------------------------------------------------------
# Violations from the monitors' start on are counted. Only the first stages
# of synchronizers may have them: the dcc_sync stages (meta), the leg enable
# synchronizers of the clock mux, which take the select and the other leg's
# enable, and the reset release chains.
SYNCHRONIZER='\.meta\[[0-9]+\]|u_clock_mux\.enable_[ab]\[0\]|release_chain\[0\]'

timing_checks() {
  local log=$1 report=$2 start
  start=$(sed -n 's/^rate_switch: monitors on at \([0-9.]*\) ps$/\1/p' "$log" | head -1)
  if [ -z "$start" ] || [ ! -f "$report" ] || ! grep -q '^\[tchk\] .*unit 1fs' "$log"; then
    echo "timing checks: no report, no start time or a report unit other than 1 fs"
    return 1
  fi
  awk -F'\t' -v start="$start" -v pattern="$SYNCHRONIZER" '
    NR == 1 { next }
    $1 / 1000.0 >= start {
      if ($2 ~ pattern) synchronizer++
      else {
        other++
        if (other <= 5) printf "timing check: %s %s at %.3f ns, short by %.3f ps\n", $4, $2, $1 / 1.0e6, $8 / 1000.0
        if ($2 ~ /u_clock_mux\.u_icg_[ab]$/) gate++
      }
    }
    END {
      printf "timing checks: %d at synchronizer first stages, %d elsewhere, %d at the mux leg gates\n",
             synchronizer, other, gate
      exit other > 0
    }' "$report"
}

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
  report=()
  [ "$mode" = timed ] && report=(-tchk_report "$work/run_$run.tchk")
  start=$(date +%s)
  result=0
  timeout "$limit" poppy sim -f "$work/files.f" --top hbm_dcc_rate_switch_tb --seed "$run" --threads 1 \
    "${report[@]}" "${run_options[@]}" +seed="$run" +offset_b="$offset" > "$log" 2>&1 || result=$?
  seconds=$(( $(date +%s) - start ))
  line=$(grep -m1 '^rate_switch: summary ' "$log" || true)
  grep -q '^rate_switch: figures ' "$log" || line=""
  if [ "$result" -eq 0 ] && { [ -z "$line" ] || ! grep -q '^RATE SWITCH PASS' "$log"; }; then
    result=1
  fi
  checks=""
  if [ "$mode" = timed ]; then
    timing_checks "$log" "$work/run_$run.tchk" > "$work/run_$run.checks" || { [ "$result" -eq 0 ] && result=3; }
    cat "$work/run_$run.checks"
    checks="; $(tail -1 "$work/run_$run.checks")"
  fi
  if [ "$result" -ne 0 ]; then
    status=1
    grep -E 'ERROR|Error|error:|RATE SWITCH' "$log" | grep -v warning | head -12 || true
    echo "run $run: FAIL (exit $result, $seconds s) ${line#rate_switch: }$checks" | tee -a "$summary"
  else
    echo "run $run: pass ($seconds s) ${line#rate_switch: }$checks" | tee -a "$summary"
  fi
  grep '^rate_switch: checked ' "$log" | sed "s/^rate_switch: checked /run $run: requests checked at /" >> "$summary" || true
done

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
# Each minimum is given with the run, seed and hbm_b offset that gave it.
awk -v note="$note" -v status="$status" -v launched="$runs" '
  FNR == 1 {
    run = FILENAME
    sub(/.*run_/, "", run)
    sub(/\.log$/, "", run)
  }
  / checked switch=/ {
    for (i = 1; i <= NF; i++) {
      split($i, pair, "=")
      if (pair[1] == "to") ways[pair[2]]++
    }
  }
  / figures / {
    for (i = 1; i <= NF; i++) {
      split($i, pair, "=")
      value[pair[1]] = pair[2]
    }
    switches += value["switches"]
    lines    += value["lines"]
    checked  += value["checked"]
    for (key in value)
      if (key ~ /^(leaf_)?min_|^fewest_/ && (!(key in least) || value[key] + 0 < least[key] + 0)) {
        least[key] = value[key]
        where[key] = sprintf("run %d, seed %d, offset %s ps", run, value["seed"], value["offset"])
      }
    runs++
  }
  END {
    printf "rate switch (%s): %d of %d runs reported, %d switches (%d to 4.8 Gb/s, %d to 6.4 Gb/s), %d requests and %d data lines checked\n",
           note, runs, launched, switches, ways["4800"], ways["6400"], checked, lines
    printf "rate switch: on each side of every switch at least %d requests checked (%s) and %d data lines (%s)\n",
           least["fewest_checked"], where["fewest_checked"], least["fewest_lines"], where["fewest_lines"]
    printf "rate switch: mux output min high %.3f ps (%s), min low %.3f ps (%s), %.3f ps across a switch\n",
           least["min_high"], where["min_high"], least["min_low"], where["min_low"], least["min_switch_low"]
    printf "rate switch: leaf min high %.3f ps (%s), min low %.3f ps (%s), limit 500 ps: %s\n",
           least["leaf_min_high"], where["leaf_min_high"], least["leaf_min_low"], where["leaf_min_low"],
           status == 0 ? "PASS" : "FAIL"
  }' "$work"/run_*.log | tee -a "$summary"
exit "$status"
