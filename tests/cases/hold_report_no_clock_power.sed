# ============================================================================
# hold_report_no_clock_power.sed : drops the clock power from a report
# ============================================================================
s/"clock_power_mw"/"clock_power_mw_dropped"/
