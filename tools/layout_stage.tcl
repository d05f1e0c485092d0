# ============================================================================
# layout_stage.tcl : one layout stage under laypnr's run checks
# ============================================================================

# The run ends non-zero unless these checks pass once the stage script is done.
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
