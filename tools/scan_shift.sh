#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan chain shift simulation in Poppy
# ============================================================================
# Usage: tools/scan_shift.sh WORK_DIR NETLIST STITCH_LOG [SED_CASE]
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
netlist=$2
stitch_log=$3
case_script=${4:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
bench=checks/scan_shift/hbm_dcc_scan_shift_tb.sv
threads=${SIM_THREADS:-4}
libraries="SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020"

for file in "$netlist" "$stitch_log"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: $file is missing"
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work/cells"

# Netlist, or its edited copy for a bad case
if [ -n "$case_script" ]; then
  sed -f "$case_script" "$netlist" > "$work/netlist.v"
  if cmp -s "$netlist" "$work/netlist.v"; then
    echo "scan_shift: $case_script changed nothing in $netlist"
    exit 2
  fi
  netlist=$work/netlist.v
fi

# Cell models for every threshold voltage
# The kit ships models of the RVT cells only. The other flavours are the same
# logic under their own names and share the primitives of the RVT copy.
# Flop and latch outputs get 50 ps, so that a shift never rests on the order
# in which zero-delay events run through the clock buffers.
models=()
for vt in R L SL; do
  for library in $libraries empty; do
    source_file=$cells/asap7sc7p5t_$library.v
    [ "$library" = empty ] && source_file=$cells/empty.v
    copy=$work/cells/${library}_$vt.v
    primitives=""
    [ "$vt" != R ] && primitives="/^primitive/,/^endprimitive/d"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "$primitives" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.05) (\2, /' "$source_file" > "$copy"
    models+=("$copy")
  done
done

# Chain trace and testbench tables
library_args=()
for library in $libraries; do
  library_args+=(--library "$cells/asap7sc7p5t_$library.v")
done
for file in models/*.v; do
  library_args+=(--library "$file")
done
trace_status=0
python3 checks/scan_shift/scan_chains.py "$netlist" "${library_args[@]}" --stitch-log "$stitch_log" \
  --tables "$work/scan_chains.svh" --flop-checks "$work/scan_flops.svh" > "$work/trace.log" 2>&1 \
  || trace_status=$?
grep -E '^trace (FAIL)|^trace: |^scan chains: ' "$work/trace.log" | head -40 || true
if [ ! -f "$work/scan_flops.svh" ]; then
  echo "scan_shift: the chain trace wrote no tables"
  exit 1
fi

# Option file
{
  echo "-nospecify"
  echo "+incdir+$work"
  echo "--timescale 1ns/10ps"
  echo "rtl/dcc_pkg.sv"
  echo "$netlist"
  for file in models/*.v "${models[@]}"; do
    echo "-v $file"
  done
  echo "$bench"
} > "$work/files.f"

# Poppy exits 1 on $error, and a run that ends early is a fail too.
sim_status=0
timeout 1800 poppy sim -f "$work/files.f" --top hbm_dcc_scan_shift_tb --seed 1 --threads "$threads" \
  > "$work/scan_shift.log" 2>&1 || sim_status=$?
grep -E '^(pass|FAIL)  chain |^flop contents |^scan_shift: |[Ee]rror' "$work/scan_shift.log" | head -60 || true
if [ "$sim_status" -eq 0 ] && ! grep -q '^scan_shift: [0-9]* passed, 0 failed$' "$work/scan_shift.log"; then
  echo "scan_shift: the run ended without its summary"
  sim_status=1
fi
if [ "$trace_status" -ne 0 ]; then
  echo "scan_shift: the chain trace failed (see $work/trace.log)"
  exit 1
fi
exit "$sim_status"
