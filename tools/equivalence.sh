#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : last netlist of the flow against the RTL
# ============================================================================
set -euo pipefail

netlist=${1:-$RESULT_DIR/placed.v}
budget=${EQUIV_BUDGET_S:-3000}

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
work=$(readlink -f "$RESULT_DIR")/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The macros come last, so that the first library sets the units, and the
# proof compares them at their pins.
libraries=()
for vt in $SYNTH_VT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries+=("$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -1)")
  done
done
for macro in $MACROS; do
  libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done
liberty=""
for library in "${libraries[@]}"; do
  liberty="$liberty${liberty:+, }'$(readlink -f "$library")'"
done

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------
# The RTL ties the scan outputs low and the chains drive them in the layout,
# so both sides are compared without them, with scan_en and scan_mode held
# low. The reference's findings name x values of the RTL (unassigned arms),
# so the job lets an x of the reference take any value.
lib_args=()
for library in "${libraries[@]}"; do lib_args+=(--lib "$library"); done
gatesyn ref --top "$DESIGN" "${lib_args[@]}" -G "BANK_QUEUE_DEPTH=$BANK_QUEUE_DEPTH" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(';')
head = re.sub(r',\s*scan_out\b', '', text[:head_end])
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'^(\s*)output\s+(\[15:0\]\s+)?scan_out\s*;', r'\1wire \2scan_out;', text[head_end:], flags=re.M)
if head == text[:head_end] or body == text[head_end:]:
    sys.exit('equivalence.sh: no scan_out port found in ' + sys.argv[1])
open(sys.argv[2], 'w').write(head + body)
PYTHON

cp -r "$RESULT_DIR/synth_stages" "$work/in/stages"

sed -e "s|@TOP@|$DESIGN|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$budget|" \
  tools/eqcheck_job.yaml > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 is a pass: 1 is a difference and 2 no answer.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: eqcheck ended with $status, which is no pass"
  exit 1
fi
echo "equivalence: $(basename "$netlist") equals the RTL"
