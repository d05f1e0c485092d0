# ============================================================================
# sim_common.sh : RTL copies and option files for Poppy runs
# ============================================================================
# Sourced from the repository root by the simulation scripts.

flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
design_json=${DESIGN_JSON:-design.json}

# ----------------------------------------------------------------------------
# rtl_sources LABEL WORK_DIR [SED_CASE]
# ----------------------------------------------------------------------------
# Sets sources to the RTL files, or to copies edited by SED_CASE under
# WORK_DIR/rtl. A case that edits no file returns 2, so that a bad case that
# no longer applies can never pass as a failure of the check.
rtl_sources() {
  local label=$1 work=$2 case_script=${3:-}
  local file copy changed=0
  local -a rtl_files

  mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('$design_json'))['files']))")
  sources=()
  if [ -z "$case_script" ]; then
    sources=("${rtl_files[@]}")
    return 0
  fi

  mkdir -p "$work/rtl"
  for file in "${rtl_files[@]}"; do
    copy=$work/rtl/$(basename "$file")
    sed -f "$case_script" "$file" > "$copy" || return 1
    cmp -s "$file" "$copy" || changed=$((changed + 1))
    sources+=("$copy")
  done
  if [ "$changed" -eq 0 ]; then
    echo "$label: $case_script changed no RTL file"
    return 2
  fi
}

# ----------------------------------------------------------------------------
# bench_models
# ----------------------------------------------------------------------------
# Sets models to the testbench files other than its top module's file, for
# the benches of the checks that reuse the reference and DRAM models.
bench_models() {
  local file top
  top=$(python3 -c "import json; print(json.load(open('$design_json'))['bench']['top'])")
  models=()
  while read -r file; do
    [ "$(basename "$file" .sv)" = "$top" ] || models+=("$file")
  done < <(python3 -c "import json; print('\n'.join(json.load(open('$design_json'))['bench']['files']))")
  [ "${#models[@]}" -gt 0 ]
}

# ----------------------------------------------------------------------------
# rtl_cells
# ----------------------------------------------------------------------------
# Sets libraries to the four platform cell models that the RTL instantiates
# behind its clock gate and synchronizer wrappers.
rtl_cells() {
  local library
  libraries=()
  for library in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    libraries+=("$cells/asap7sc7p5t_$library.v")
  done
}

# ----------------------------------------------------------------------------
# netlist_cells WORK_DIR
# ----------------------------------------------------------------------------
# Sets libraries to every cell model for the R, L and SL flavours. The kit
# ships models of its R cells only. The L and SL cells have the same logic
# and the same specify blocks, so renamed copies under WORK_DIR/cells stand
# in for them.
netlist_cells() {
  local work=$1 file copy vt
  libraries=()
  mkdir -p "$work/cells"
  for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
    libraries+=("$file")
    for vt in L SL; do
      copy=$work/cells/$(basename "$file" | sed "s/_RVT_/_${vt}VT_/")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy" || return 1
      libraries+=("$copy")
    done
  done
  libraries+=("$cells/empty.v")
}

# ----------------------------------------------------------------------------
# write_options FILE OPTION...
# ----------------------------------------------------------------------------
# Writes the options, then sources, then the macro models and libraries as
# library files. The caller appends its testbench files.
write_options() {
  local file=$1 model
  shift
  {
    if [ "$#" -gt 0 ]; then
      printf '%s\n' "$@"
    fi
    printf '%s\n' "${sources[@]}"
    for model in models/*.v "${libraries[@]}"; do
      echo "-v $model"
    done
  } > "$file"
}
