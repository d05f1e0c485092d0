# ============================================================================
# functional.sdc : clocks, ports and crossings of the functional modes
# ============================================================================
# The mode file sets ctl_master, ctl_period, ctl_uncertainty and stopped_leg.

# ----------------------------------------------------------------------------
# PHY clocks
# ----------------------------------------------------------------------------
create_clock -name hbm_a -period 1250   [get_ports hbm_a]
create_clock -name hbm_b -period 1666.7 [get_ports hbm_b]

set_clock_uncertainty -setup 37.5 [get_clocks hbm_a]
set_clock_uncertainty -hold  8    [get_clocks hbm_a]
set_clock_uncertainty -setup 50   [get_clocks hbm_b]
set_clock_uncertainty -hold  8    [get_clocks hbm_b]

# ----------------------------------------------------------------------------
# Controller clock
# ----------------------------------------------------------------------------
# The flat netlist names the mux cells u_clock_mux.u_scan_mux and so on,
# while synthesis still sees the hierarchy, so both forms are looked up.
set mux_prefix u_clock_mux.
if {![llength [get_cells -quiet u_clock_mux.u_scan_mux]]} {
  set mux_prefix u_clock_mux/
}

create_generated_clock -name ctl_clk -source [get_ports $ctl_master] -master_clock $ctl_master \
  -divide_by 1 -combinational [get_pins ${mux_prefix}u_scan_mux/Y]

set_clock_uncertainty -setup $ctl_uncertainty [get_clocks ctl_clk]
set_clock_uncertainty -hold  8                [get_clocks ctl_clk]

# The leg that is not selected in this mode is held off at its gate enable,
# so only the master's edges reach ctl_clk. The enable is held at 0 and never
# at 1, because OpenSTA passes no rising edge through an ICG held on.
set_case_analysis 0 [get_pins ${mux_prefix}$stopped_leg/ENA]

# ----------------------------------------------------------------------------
# NoC clock
# ----------------------------------------------------------------------------
create_clock -name noc_clk -period 1000 [get_ports noc_clk]

set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold  8  [get_clocks noc_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Test mode is off, so both test clock muxes pass the functional clocks and
# the reset synchronizers drive their domains.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable is low, so scan flops take functional data and the clock
# gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# With scan enable low the chain inputs reach only deselected scan inputs of
# the flops, so they are held at 0 and start no path.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
source constraints/derates.sdc
source constraints/ports.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# DFI, against ctl_clk
# ----------------------------------------------------------------------------
set ctl_outside [at_mean_arrival ctl_clk]

set_input_delay  {*}$ctl_outside -max [expr {0.35 * $ctl_period}] $dfi_inputs
set_input_delay  {*}$ctl_outside -min 0                           $dfi_inputs
set_output_delay {*}$ctl_outside -max [expr {0.40 * $ctl_period}] $dfi_outputs
set_output_delay {*}$ctl_outside -min 0                           $dfi_outputs

# ----------------------------------------------------------------------------
# NoC, against noc_clk
# ----------------------------------------------------------------------------
set noc_outside [at_mean_arrival noc_clk]

set_input_delay  {*}$noc_outside -max 550 $noc_inputs
set_input_delay  {*}$noc_outside -min 0   $noc_inputs
set_output_delay {*}$noc_outside -max 500 $noc_outputs
set_output_delay {*}$noc_outside -min 0   $noc_outputs

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# In function each chain output follows the last flop of its chain, which can
# sit in either domain, and nothing outside reads it. It keeps the NoC output
# budget against both clocks, and the crossing bounds below cover the clock
# that does not launch it.
set_output_delay {*}$ctl_outside -max 500            $scan_outputs
set_output_delay {*}$ctl_outside -min 0              $scan_outputs
set_output_delay {*}$noc_outside -max 500 -add_delay $scan_outputs
set_output_delay {*}$noc_outside -min 0   -add_delay $scan_outputs

# ----------------------------------------------------------------------------
# Crossings between ctl_clk and noc_clk
# ----------------------------------------------------------------------------
# The request and response-slot return FIFOs and the NoC side of the reset
# handshake cross to the controller. Gray pointers and synchronized levels
# are held to one noc_clk period with the clock latency left out, so the bits
# of a pointer stay within one cycle of each other. The hold check is dropped,
# because a synchronizer takes any arrival and FIFO words are read only once
# their pointer has been synchronized.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks ctl_clk]
# Hold is dropped on the same noc_clk to ctl_clk paths that are bounded above.
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks ctl_clk]

# The response and write-slot return FIFOs, the controller side of the reset
# handshake and the accepting flag cross to the NoC side. They are bounded
# like the paths above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks noc_clk]
# Hold is dropped on the same ctl_clk to noc_clk paths that are bounded above.
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks noc_clk]

# ----------------------------------------------------------------------------
# Crossings inside the clock mux
# ----------------------------------------------------------------------------
set hbm_b_bound [expr {min($ctl_period, 1666.7)}]

# The mux select from ctl_clk enters each leg's enable synchronizer. The legs
# run on the PHY pins and the controller behind the mux and its tree, so even
# the master leg is treated as a separate domain and no hold is padded into a
# synchronizer input. Each path is held to the shorter of the two periods.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks hbm_a]
# Hold is dropped on the select path into the hbm_a leg synchronizer.
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks hbm_a]
# The select path into the hbm_b leg synchronizer is bounded like hbm_a's.
set_max_delay $hbm_b_bound -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks hbm_b]
# Hold is dropped on the select path into the hbm_b leg synchronizer.
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks hbm_b]

# The leg enables return to ctl_clk through the status synchronizer, which
# the scheduler reads during a rate switch. They are bounded like the select.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hbm_a] -to [get_clocks ctl_clk]
# Hold is dropped on the hbm_a leg enable into the status synchronizer.
set_false_path -hold -from [get_clocks hbm_a] -to [get_clocks ctl_clk]
# The hbm_b leg enable into the status synchronizer is bounded like hbm_a's.
set_max_delay $hbm_b_bound -ignore_clock_latency -from [get_clocks hbm_b] -to [get_clocks ctl_clk]
# Hold is dropped on the hbm_b leg enable into the status synchronizer.
set_false_path -hold -from [get_clocks hbm_b] -to [get_clocks ctl_clk]

# Each leg's enable synchronizer also reads the other leg's enable, so one
# leg turns on only after the other is off. Held to one hbm_a period.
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
# ctl_rst_n is asserted without a clock and released through the ctl_clk and
# leg reset synchronizers. Its wire to them is held to 500 ps, and it has no
# hold check because the synchronizers retime the release.
set_max_delay 500 -ignore_clock_latency -from [get_ports ctl_rst_n]
# Hold is dropped on the ctl_rst_n paths bounded above.
set_false_path -hold -from [get_ports ctl_rst_n]

# noc_rst_n reaches only the noc_clk reset synchronizer and, through an OR
# with ctl_rst_n, the ctl_clk one that tells the fill records of both resets
# together, and is bounded like ctl_rst_n.
set_max_delay 500 -ignore_clock_latency -from [get_ports noc_rst_n]
# Hold is dropped on the noc_rst_n paths bounded above.
set_false_path -hold -from [get_ports noc_rst_n]

