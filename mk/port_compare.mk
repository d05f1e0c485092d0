# ============================================================================
# port_compare.mk : timing models against the block's own port timing
# ============================================================================

# The block is timed flat from the hand-off netlist and parasitics, and each
# model as the one cell of a top level, with the same drivers, loads and
# derates, one mode and corner a session. PORT_RUN names the layout in the
# report.
PORT_DIR      ?= $(RESULT_DIR)/port_compare
PORT_SPEF_DIR ?= $(VIEW_DIR)
PORT_RUN      ?= $(RESULT_DIR)

port_session = env PORT_SIDE=$(1) PORT_MODE=$(2) PORT_CORNER=$(3) PORT_NETLIST=$(VIEW_DIR)/$(DESIGN).v \
  PORT_SPEF=$(PORT_SPEF_DIR)/$(DESIGN)_$(3).spef PORT_MODEL=$(VIEW_DIR)/$(DESIGN)_$(2)_$(3).lib \
  PORT_TABLE=$(PORT_DIR)/$(1).$(2).$(3).tsv \
  $(PIN) sta -threads $(THREADS) -no_init -no_splash -exit checks/port_timing.tcl > $(PORT_DIR)/$(1).$(2).$(3).log 2>&1 \
  || { grep -E '^(ERROR|Error)' $(PORT_DIR)/$(1).$(2).$(3).log; echo "port timing: session $(1) $(2) $(3) failed"; exit 1; }

define port_tables
$(PORT_DIR)/flat.$(1).$(2).tsv: $(VIEW_DIR)/$(DESIGN).v $(PORT_SPEF_DIR)/$(DESIGN)_$(2).spef checks/port_timing.tcl checks/corner_libraries.tcl $(SDC_FILES)
	@mkdir -p $(PORT_DIR)
	@rm -f $$@
	$(call port_session,flat,$(1),$(2))
	@tail -1 $(PORT_DIR)/flat.$(1).$(2).log

$(PORT_DIR)/model.$(1).$(2).tsv: $(VIEW_DIR)/$(DESIGN)_$(1)_$(2).lib $(VIEW_DIR)/$(DESIGN).v checks/port_timing.tcl checks/corner_libraries.tcl $(SDC_FILES)
	@mkdir -p $(PORT_DIR)
	@rm -f $$@
	$(call port_session,model,$(1),$(2))
	@tail -1 $(PORT_DIR)/model.$(1).$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_tables,$(mode),$(corner)))))

PORT_TABLES := $(foreach side,flat model,$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(PORT_DIR)/$(side).$(mode).$(corner).tsv)))

.PHONY: port-compare

port-compare: $(PORT_TABLES) checks/port_compare.tcl checks/settings.tcl
	env PORT_MODES='$(MODES)' PORT_CORNERS='$(VIEW_CORNERS)' PORT_RUN='$(PORT_RUN)' \
	  tclsh checks/port_compare.tcl $(PORT_DIR) > $(PORT_DIR)/port_compare.log 2>&1; \
	  status=$$?; cat $(PORT_DIR)/port_compare.log; exit $$status
