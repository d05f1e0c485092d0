# ============================================================================
# scan_shift.sdc : scan shift on scan_clk through both test muxes
# ============================================================================

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# Test mode selects scan_clk at the ctl_clk and noc_clk muxes and keeps the
# reset synchronizers' outputs inactive.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# PHY clocks
# ----------------------------------------------------------------------------
# The leg enable and leg reset synchronizers are clocked straight from the
# PHY pins and are not scanned. The PHY keeps both clocks running in shift,
# so they are timed at their functional periods.
create_clock -name hbm_a -period 1250   [get_ports hbm_a]
create_clock -name hbm_b -period 1666.7 [get_ports hbm_b]

set_clock_uncertainty -setup 37.5 [get_clocks hbm_a]
set_clock_uncertainty -hold  8    [get_clocks hbm_a]
set_clock_uncertainty -setup 50   [get_clocks hbm_b]
set_clock_uncertainty -hold  8    [get_clocks hbm_b]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
source constraints/derates.sdc
source constraints/ports.sdc
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_en is driven by the tester on scan_clk and is not held at 1. It also
# drives the test enable of every clock gate, and OpenSTA passes no rising
# edge through an ICG held on, which would leave the gated registers untimed.
# Left free, it times both the shift and the capture inputs of each flop.
set_input_delay  {*}$scan_outside -max 3000 [get_ports scan_en]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_en]

set_input_delay  {*}$scan_outside -max 3000 $scan_inputs
set_input_delay  {*}$scan_outside -min 0    $scan_inputs
set_output_delay {*}$scan_outside -max 3000 $scan_outputs
set_output_delay {*}$scan_outside -min 0    $scan_outputs

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# Their registers shift on scan_clk, so the ports keep the func_6400 budgets
# against scan_clk and their hold is checked on the shift tree.
set_input_delay  {*}$scan_outside -max 437.5 $dfi_inputs
set_input_delay  {*}$scan_outside -min 0     $dfi_inputs
set_output_delay {*}$scan_outside -max 500   $dfi_outputs
set_output_delay {*}$scan_outside -min 0     $dfi_outputs

set_input_delay  {*}$scan_outside -max 550 $noc_inputs
set_input_delay  {*}$scan_outside -min 0   $noc_inputs
set_output_delay {*}$scan_outside -max 500 $noc_outputs
set_output_delay {*}$scan_outside -min 0   $noc_outputs

# ----------------------------------------------------------------------------
# Crossings inside the clock mux
# ----------------------------------------------------------------------------
# The mux select, clocked by scan_clk here, enters the hbm_a leg
# synchronizer. Held to one hbm_a period with the clock latency left out.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks hbm_a]
# Hold is dropped on the select path into the hbm_a leg synchronizer.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks hbm_a]
# The select path into the hbm_b leg synchronizer, held to one hbm_b period.
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks hbm_b]
# Hold is dropped on the select path into the hbm_b leg synchronizer.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks hbm_b]

# The leg enables enter the status synchronizer, which shifts on scan_clk.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hbm_a] -to [get_clocks scan_clk]
# Hold is dropped on the hbm_a leg enable into the status synchronizer.
set_false_path -hold -from [get_clocks hbm_a] -to [get_clocks scan_clk]
# The hbm_b leg enable into the status synchronizer, held to one hbm_b period.
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks hbm_b] -to [get_clocks scan_clk]
# Hold is dropped on the hbm_b leg enable into the status synchronizer.
set_false_path -hold -from [get_clocks hbm_b] -to [get_clocks scan_clk]

# Each leg's enable synchronizer reads the other leg's enable. Held to one
# hbm_a period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hbm_a] -to [get_clocks hbm_b]
# Hold is dropped on the hbm_a enable into the hbm_b leg synchronizer.
set_false_path -hold -from [get_clocks hbm_a] -to [get_clocks hbm_b]
# The hbm_b enable into the hbm_a leg synchronizer is bounded the same way.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hbm_b] -to [get_clocks hbm_a]
# Hold is dropped on the hbm_b enable into the hbm_a leg synchronizer.
set_false_path -hold -from [get_clocks hbm_b] -to [get_clocks hbm_a]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# ctl_rst_n reaches only the asynchronous inputs of the reset synchronizers,
# whose outputs test mode holds inactive. Its wire is held to 500 ps, with no
# hold check, as in the functional modes.
set_max_delay 500 -ignore_clock_latency -from [get_ports ctl_rst_n]
# Hold is dropped on the ctl_rst_n paths bounded above.
set_false_path -hold -from [get_ports ctl_rst_n]

# noc_rst_n is bounded like ctl_rst_n.
set_max_delay 500 -ignore_clock_latency -from [get_ports noc_rst_n]
# Hold is dropped on the noc_rst_n paths bounded above.
set_false_path -hold -from [get_ports noc_rst_n]
