# ============================================================================
# leg_enables.tcl : ctl_clk mux gate enables, one mode and corner
# ============================================================================
# Run in sta from the repository root. Each line of ENABLE_TABLE holds one
# check, and the session fails on a check that is missing or negative.

foreach name {SDC_DIR ENABLE_MODE ENABLE_CORNER ENABLE_NETLIST ENABLE_SPEF ENABLE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set mode    $::env(ENABLE_MODE)
set corner  $::env(ENABLE_CORNER)
set netlist $::env(ENABLE_NETLIST)
set spef    $::env(ENABLE_SPEF)
source checks/rate_switch/libraries.tcl

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set sdc $::env(SDC_DIR)/$mode.sdc
if {![file exists $sdc]} { fail "constraints $sdc are missing" }
if {[catch {source $sdc} message]} { fail "$sdc: $message" }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation

# Each mode holds the stopped leg's enable at 0. That leg's synchronizer and
# gate still run on their own PHY clock, and the enable falls and rises on
# it during a switch, so the constant is lifted to time both gates in both
# modes.
set gates {u_icg_a hbm_a u_icg_b hbm_b}
foreach {gate clock} $gates {
  set pin [get_pins -quiet u_clock_mux.$gate/ENA]
  if {![llength $pin]} { fail "no pin u_clock_mux.$gate/ENA in $netlist" }
  if {[sta::pin_case_logic_value $pin] ne "X"} {
    puts "lifted the constant [sta::pin_case_logic_value $pin] on u_clock_mux.$gate/ENA"
    unset_case_analysis $pin
  }
}

if {[info exists ::env(ENABLE_CASE)] && $::env(ENABLE_CASE) ne ""} {
  puts "case $::env(ENABLE_CASE)"
  source $::env(ENABLE_CASE)
}

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------
set rows {}
set failed 0
proc row {check pin value state} {
  global rows failed mode corner
  lappend rows [format "%-8s %-10s %-5s %-28s %10s  %s" $check $mode $corner $pin $value $state]
  if {$state ne "pass"} { incr failed }
}

foreach {gate clock} $gates {
  set pin u_clock_mux.$gate/ENA
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1]
    set found 0
    foreach path $paths {
      set end_clock [get_property $path endpoint_clock]
      if {![llength $end_clock] || [get_name $end_clock] ne $clock} continue
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || $slack > 1e6} continue
      set found 1
      row $check $pin [format %.2f $slack] [expr {$slack >= 0 ? "pass" : "FAIL"}]
    }
    if {!$found} { row $check $pin - "FAIL no $check check against $clock" }
  }
}

# ----------------------------------------------------------------------------
# Test mux
# ----------------------------------------------------------------------------
# In both functional modes the test mux select is the constant scan_mode, so
# it has no enable to time. The functional side must be held on and the
# scan clock side off.
foreach {pin value} {u_clock_mux.u_scan_mux/A2 1 u_clock_mux.u_scan_mux/B2 0} {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    row constant $pin - "FAIL missing"
    continue
  }
  set logic [sta::pin_sim_logic_value $found]
  row constant $pin $logic [expr {$logic eq $value ? "pass" : "FAIL not $value"}]
}

set handle [open $::env(ENABLE_TABLE) w]
foreach line $rows {
  puts $line
  puts $handle $line
}
close $handle
puts "leg enables $mode $corner: [llength $rows] checks, $failed failed"
exit [expr {$failed > 0}]
