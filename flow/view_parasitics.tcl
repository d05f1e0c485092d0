# ============================================================================
# view_parasitics.tcl : extracted parasitics of the finished block
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set design       $::env(DESIGN)
set view_dir     $::env(VIEW_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}

# The command units come from a cell library, and setRC.tcl needs them.
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]] 0]
read_def $::env(RESULT_DIR)/final.def

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance. setRC.tcl sets them on the
# technology layers, which the extractor reads, and the SPEF then equals the
# one that sign-off extracts from the same DEF.
source $platform_dir/setRC.tcl
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[[ord::get_db_tech] findLayer $cut] getResistance] <= 0} { error "cut layer $cut has no resistance" }
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
foreach corner $::env(VIEW_CORNERS) {
  write_spef $view_dir/${design}_$corner.spef
}
puts "parasitics: [llength [[ord::get_db_block] getNets]] nets, corners $::env(VIEW_CORNERS)"
