# ============================================================================
# func_6400.sdc : 6.4 Gb/s mode, ctl_clk from hbm_a
# ============================================================================

set ctl_master      hbm_a
set ctl_period      1250
set ctl_uncertainty 37.5
set stopped_leg     u_icg_b

source constraints/functional.sdc
