# ============================================================================
# hold_count.mk : hold buffers by class and power by group after routing
# ============================================================================

HOLD_DIR          ?= $(RESULT_DIR)/hold_count
HOLD_NETLIST      ?= $(RESULT_DIR)/final.v
HOLD_SIGNOFF      ?= build/signoff/$(LEVEL)
HOLD_RUN          ?= make signoff at commit $(shell git rev-parse --short HEAD 2>/dev/null)
HOLD_BAD_CASE     := tests/cases/hold_report_no_clock_power.sed

# Release 1.0 carried 8,053 hold buffers; release 1.1 keeps 4,000 or fewer.
HOLD_BUFFER_LIMIT := 4000

# ----------------------------------------------------------------------------
# One timing session per mode at FF
# ----------------------------------------------------------------------------
# A sign-off run writes its parasitics anew, so a table older than them is
# made again. The netlist is no prerequisite, so that these targets never
# start a layout stage; the session fails on parasitics older than it.
$(HOLD_DIR)/%.tsv: $(HOLD_SIGNOFF)/parasitics/FF.spef checks/hold_paths.tcl checks/corner_libraries.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@rm -f $@
	env HOLD_MODE=$* HOLD_NETLIST=$(HOLD_NETLIST) HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics/FF.spef HOLD_TABLE=$@ \
	  $(PIN) sta -threads $(THREADS) -no_init -no_splash -exit checks/hold_paths.tcl > $(HOLD_DIR)/$*.log 2>&1 \
	  || { grep -E '^(ERROR|Error)' $(HOLD_DIR)/$*.log; echo "hold count: session $* failed"; exit 1; }
	@tail -1 $(HOLD_DIR)/$*.log

# hold_table REPORT, OUT
hold_table = python3 checks/hold_table.py --report $(1) --instances $(HOLD_SIGNOFF)/power/instances.tsv \
  --limit $(HOLD_BUFFER_LIMIT) --run '$(HOLD_RUN)' --out $(2) $(foreach mode,$(MODES),$(HOLD_DIR)/$(mode).tsv)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: hold-count hold-count-fails

hold-count: $(foreach mode,$(MODES),$(HOLD_DIR)/$(mode).tsv)
	$(call hold_table,$(HOLD_SIGNOFF)/report.json,$(HOLD_DIR)/table.rst)

# The kept bad case renames the clock power figure in a copy of the report.
# This target passes only if the table fails on that figure.
hold-count-fails: $(foreach mode,$(MODES),$(HOLD_DIR)/$(mode).tsv)
	sed -f $(HOLD_BAD_CASE) $(HOLD_SIGNOFF)/report.json > $(HOLD_DIR)/bad_report.json
	! $(call hold_table,$(HOLD_DIR)/bad_report.json,$(HOLD_DIR)/bad_table.rst) > $(HOLD_DIR)/bad.log 2>&1
	grep '^hold count: .*figure clock_power_mw is missing' $(HOLD_DIR)/bad.log
