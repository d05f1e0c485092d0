# ============================================================================
# place.tcl : scan stitching, timing-driven placement and repair
# ============================================================================

source flow/libraries.tcl

set result_dir $::env(RESULT_DIR)
read_db $result_dir/floorplan.odb
define_mode_scenes
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(CLOCK_ONLY_CELLS)

# ----------------------------------------------------------------------------
# Density by floorplan region
# ----------------------------------------------------------------------------
source flow/regions.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A quick wire-length placement gives the flop positions that the chains are
# stitched by.
global_placement -density $::env(PLACE_DENSITY) -skip_routability
source flow/scan.tcl
scan_stitch_chains

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------
# Every input that switches must reach the logic through a buffer of its own.
# Synthesis leaves a buffer on most of them, and the rest get one here.
# Clock inputs are left to the tree. The new buffers are kept from later
# repair, which took the one on noc_rst_n away again in run 9.
set port_buffer_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $::env(CLOCK_PORTS)} continue
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer -net_name port_net]
  [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
  incr port_buffer_count
}
puts "port buffers: $port_buffer_count inputs buffered"

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

foreach cap $density_caps {
  odb::dbBlockage_destroy $cap
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach mode $::env(MODES) {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts "==== scene $scene"
    report_checks -scenes $scene -path_delay max -format slack_only
    report_checks -scenes $scene -path_delay min -format slack_only
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format end
  }
}
foreach group {ctl_clk noc_clk} {
  report_checks -scenes [lindex $::env(MODES) 0]_slow -path_delay max -path_group $group -fields {slew cap fanout}
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $result_dir/placed.odb
write_def $result_dir/placed.def
write_verilog $result_dir/placed.v
