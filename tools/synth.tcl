# ============================================================================
# synth.tcl : synthesis of hbm_dcc at the slow corner
# ============================================================================

set top        $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells come first, since the first file sets the time unit.
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter BANK_QUEUE_DEPTH=$::env(BANK_QUEUE_DEPTH) {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Clock gates, the clock mux legs among them, stay as instantiated.
set_dont_touch [get_cells -hierarchical {*u_icg *u_icg_a *u_icg_b}]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file delete -force $result_dir/synth_stages
synthesize -stages $result_dir/synth_stages

write_netlist $result_dir/synth.v

report_design_area
report_cell_usage
report_checks -path_count 5
report_wns
report_tns
