# ============================================================================
# hbm_dcc_eco1.toml : sign-off of ECO 1 on release 1.1
# ============================================================================

# The design file names the patched RTL and testbench, and the synthesis of
# the patched RTL is the reference for equivalence.
include  = ["signoff/hbm_dcc_eco1.limits.toml", "signoff/hbm_dcc.power.toml", "signoff/hbm_dcc_eco1.frozen.toml"]
design   = "eco/eco1/design.json"
patience = 3

[files]
synth = "build/hbm_dcc_eco1/synth.v"
def   = "build/hbm_dcc_eco1/final.def"
gds   = "build/hbm_dcc_eco1/final.gds"

# ----------------------------------------------------------------------------
# Release 1.1's layout
# ----------------------------------------------------------------------------
# The ECO keeps every cell, pin and clock tree cell of release 1.1 in place.
# No metal layer is frozen, because release 1.1 has no spare cells and the
# gate change is wired on every layer.
[frozen]
start  = "build/hbm_dcc/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 538 raw payload registers lose their last load in the patched RTL and are removed, with the scan buffer that fed only the first of them in its chain (signoff/hbm_dcc_eco1.frozen.toml, written by signoff/frozen_except.py from the session log); the spare cell groups add flops that are tied off and clock no logic"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func_6400"
sdc  = ["constraints/func_6400.sdc"]

[[mode]]
name = "func_4800"
sdc  = ["constraints/func_4800.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["dfi_*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name    = ["noc_req_*", "noc_rsp_*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = ["scan_out*"]
load_ff = 10

[[timing.port]]
name   = ["*"]
driver = "BUFx4_ASAP7_75t_R"

# Shift has no budgets of the specification's. The functional ports keep the
# func_6400 figures against scan_clk, and the tester takes 30% of its period.
[[timing.port]]
name      = ["dfi_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.4375]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["noc_req_*", "noc_rsp_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# In function the chain outputs keep the NoC output budget.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func_6400", "func_4800"]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n", "noc_rst_n"]
modes  = ["func_6400", "func_4800"]
reason = "asserted from outside without a clock, released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n", "noc_rst_n"]
modes  = ["scan_shift"]
reason = "in shift the resets still reach only the reset synchronizers, whose outputs test mode holds inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["u_req_fifo.wgray*", "u_req_fifo.rgray*",
          "u_rsp_fifo.wgray*", "u_rsp_fifo.rgray*",
          "u_wslot_fifo.wgray*", "u_wslot_fifo.rgray*",
          "u_rslot_fifo.wgray*", "u_rslot_fifo.rgray*"]
reason = "Gray-coded FIFO pointers, each taken by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctl.fifo_rclear*", "u_reset_noc.fifo_rclear*"]
reason = "a read side's clear level travels with its Gray pointer, so the write side reports full while the reader is cleared"

[[crossing]]
scheme = "qualified"
from   = ["u_req_fifo.g_entry*.word*", "u_rsp_fifo.g_entry*.word*",
          "u_wslot_fifo.g_entry*.word*", "u_rslot_fifo.g_entry*.word*"]
reason = "FIFO words are held in the write domain and read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctl.ctl_clr_req*", "u_reset_ctl.ctl_clr_ack*", "u_reset_ctl.accepting*",
          "u_reset_noc.noc_clr_req*", "u_reset_noc.noc_clr_ack*"]
reason = "reset-clear handshake levels, each held until the other side answers, into a two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_mux.enable_a[1]*", "u_clock_mux.enable_b[1]*"]
gated_by = ["u_scheduler.clk_sel_b*"]
reason   = "leg enables of the glitch-free clock mux into the other leg's enable synchronizer and the ctl_clk status synchronizer; the mux select gates each leg's first stage"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_scheduler.clk_sel_b*"]
to       = ["u_clock_mux.enable_a*", "u_clock_mux.enable_b*"]
gated_by = ["u_clock_mux.enable_a[1]*", "u_clock_mux.enable_b[1]*"]
reason   = "rate select of the glitch-free clock mux, a level that the scheduler holds through the whole switch sequence, into each leg's two-flop enable synchronizer; the other leg's synchronized enable gates each first stage"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement, and scan_en is low in function"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bump feed points come from signoff/hbm_dcc.power.toml, written by
# signoff/power_sources.tcl from the outline.
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Release 1.2 goals
# ----------------------------------------------------------------------------
# Release 1.1's bounds on area and power, with 500 more placed cells for the
# gate change, its repair buffers and the spare cells, and setup at SS in
# func_6400, noc_clk included, at +45 ps or better.
[[goal]]
figure = "placed_cells"
max    = 86500

[[goal]]
figure = "cell_area_um2"
max    = 15668.3

[[goal]]
figure = "power_mw"
max    = 116.04

[[goal]]
figure = "standard_cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 8.35

[[goal]]
figure = "setup_slack_func_6400_SS_ns"
min    = 0.045
