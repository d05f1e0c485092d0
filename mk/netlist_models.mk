# ============================================================================
# netlist_models.mk : timing models of the routed netlist's cells
# ============================================================================
# Every session that times the routed netlist links it through
# read_linked_netlist (checks/corner_libraries.tcl), which takes the tap
# cells as cells without a timing model and fails on any other such cell.

MODELS_DIR      := $(RESULT_DIR)/netlist_models
MODELS_BAD_CASE := tests/cases/netlist_unknown_cell.sed

# models_session NETLIST, LOG
models_session = env MODELS_NETLIST=$(1) $(PIN) sta -threads $(THREADS) -no_init -no_splash -exit \
  checks/netlist_models.tcl > $(2) 2>&1

.PHONY: netlist-models netlist-models-fails

# The netlist is no prerequisite, so that no layout stage starts here; a
# missing netlist fails the session.
netlist-models:
	@mkdir -p $(MODELS_DIR)
	$(call models_session,$(RESULT_DIR)/final.v,$(MODELS_DIR)/final.log) || { tail -20 $(MODELS_DIR)/final.log; exit 1; }
	@grep -E '^netlist' $(MODELS_DIR)/final.log

# The kept bad case gives one inverter of a copy of the netlist a master
# that no library has. This target passes only if the session fails on that
# cell and shows the linker's warning for it.
netlist-models-fails:
	@mkdir -p $(MODELS_DIR)
	sed -f $(MODELS_BAD_CASE) $(RESULT_DIR)/final.v > $(MODELS_DIR)/unknown_cell.v
	@! cmp -s $(RESULT_DIR)/final.v $(MODELS_DIR)/unknown_cell.v || { echo "netlist-models-fails: $(MODELS_BAD_CASE) changed nothing"; exit 1; }
	! $(call models_session,$(MODELS_DIR)/unknown_cell.v,$(MODELS_DIR)/unknown_cell.log)
	grep -E '^ERROR: .* of INVx1_ASAP7_75t_UNKNOWN has no timing model \(2 pins\)$$' $(MODELS_DIR)/unknown_cell.log
	grep -E '^Warning 198: .*module INVx1_ASAP7_75t_UNKNOWN not found' $(MODELS_DIR)/unknown_cell.log
	@rm -f $(MODELS_DIR)/unknown_cell.v
