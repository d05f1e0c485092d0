# ============================================================================
# reports.tcl : timing reports of a routed stage in every scene
# ============================================================================

proc report_routed_scenes {} {
  foreach mode $::env(MODES) {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts "==== scene $scene"
      report_checks -scenes $scene -path_delay max -format slack_only
      report_checks -scenes $scene -path_delay min -format slack_only
      report_clock_latency -scenes $scene
      report_clock_skew -scenes $scene
    }
  }
  report_checks -path_delay max -fields {slew cap fanout}
  report_checks -path_delay min -fields {slew cap fanout}
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
