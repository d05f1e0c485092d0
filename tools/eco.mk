# ============================================================================
# eco.mk : command line of a layout session on a routed database
# ============================================================================

# An ECO level runs one session that edits, places, routes and fills, so it
# takes the run checks and allowed messages of the routed stages (tools.mk).
ECO_LEVEL_CHECKS := $(FINAL_CHECKS)

# run_eco_layout SCRIPT_NAME
run_eco_layout = env STAGE_SCRIPT=flow/$(1).tcl STAGE_CHECKS="$(ECO_LEVEL_CHECKS)" \
  laypnr -threads $(THREADS) --run-record $(RESULT_DIR)/$(1).json --no-guess --allow $(ROUTE_ALLOW) \
  -exit tools/layout_stage.tcl
