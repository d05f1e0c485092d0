# ============================================================================
# rate_switch_late_enable.tcl : late leg a enable, untimed leg b enable
# ============================================================================
# Sourced by the leg enable check after the constraints. Both pins are found
# by name, so the case holds on any routed layout.

# ----------------------------------------------------------------------------
# Wire into the hbm_a leg gate
# ----------------------------------------------------------------------------
set enable [get_pins u_clock_mux.u_icg_a/ENA]
set driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $enable 900
puts "case: [get_full_name $driver] to u_clock_mux.u_icg_a/ENA at 900 ps"

# ----------------------------------------------------------------------------
# No check at the hbm_b leg gate
# ----------------------------------------------------------------------------
set_false_path -to [get_pins u_clock_mux.u_icg_b/ENA]
puts "case: false path to u_clock_mux.u_icg_b/ENA"
