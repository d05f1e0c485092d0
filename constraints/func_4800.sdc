# ============================================================================
# func_4800.sdc : 4.8 Gb/s mode, ctl_clk from hbm_b
# ============================================================================

set ctl_master      hbm_b
set ctl_period      1666.7
set ctl_uncertainty 50
set stopped_leg     u_icg_a

source constraints/functional.sdc
