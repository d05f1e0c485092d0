# hbm_dcc_eco1: the specification's limits for sign-off of the first ECO, the same as hbm_dcc's

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells; this is a ceiling of twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256    = 2.0
fakeregfile_128x64 = 1.0
fakeregfile_64x64  = 0.7

# ---------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["ctl_clk"]
modes          = ["func_6400"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name           = ["ctl_clk"]
modes          = ["func_4800"]
period_ns      = 1.6667
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name           = ["hbm_a"]
modes          = ["func_6400", "func_4800"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name           = ["hbm_b"]
modes          = ["func_6400", "func_4800"]
period_ns      = 1.6667
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name           = ["noc_clk"]
modes          = ["func_6400", "func_4800"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.03]

# ---------------------------------------------------------------------------
# Ports: DFI as shares of the ctl_clk period, NoC in ns
# ---------------------------------------------------------------------------

[[timing.port]]
name       = ["dfi_*"]
modes      = ["func_6400", "func_4800"]
input_pct  = [0, 35]
output_pct = [0, 40]

[[timing.port]]
name      = ["noc_req_*", "noc_rsp_*"]
modes     = ["func_6400", "func_4800"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.5]

# ---------------------------------------------------------------------------
# Throughput: one 72-byte unit every two ctl_clk cycles on a row-hit stream
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_stream_cycles_per_line"
max    = 2.0

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze: 273.024 x 150.66 um bounding box of the
# L-shaped die, sized for 53% starting utilization of its core
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 41134
