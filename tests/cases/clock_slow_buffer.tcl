# ============================================================================
# clock_slow_buffer.tcl : slow ctl_clk tree buffer and hbm_a leg
# ============================================================================
# Sourced by the clock check after the constraints. Both arcs are found by
# query, so the case holds on any routed layout.

# ----------------------------------------------------------------------------
# Tree buffer over the register of dfi_rddata[0]
# ----------------------------------------------------------------------------
set capture [get_fanout -from [get_ports {dfi_rddata[0]}] -endpoints_only -flat]
set register [get_cells -of_objects $capture]
set clock_net [get_nets -of_objects [get_pins -of_objects $register -filter "name == CLK"]]
set buffer [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
set buffer_name [get_full_name $buffer]

set_assigned_delay -cell -from [get_pins $buffer_name/A] -to [get_pins $buffer_name/Y] 150
puts "case: $buffer_name A to Y at 150 ps"

# ----------------------------------------------------------------------------
# Gate of the hbm_a leg
# ----------------------------------------------------------------------------
set_assigned_delay -cell -from [get_pins u_clock_mux.u_icg_a/CLK] -to [get_pins u_clock_mux.u_icg_a/GCLK] 60
puts "case: u_clock_mux.u_icg_a CLK to GCLK at 60 ps"
