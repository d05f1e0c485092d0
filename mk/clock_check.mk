# ============================================================================
# clock_check.mk : clock skew, insertion and latency match after routing
# ============================================================================

CLOCK_CHECK_DIR ?= $(RESULT_DIR)/clock_check
CLOCK_BAD_DIR   ?= $(RESULT_DIR)/clock_check_bad
CLOCK_SPEF_DIR  ?= $(SIGNOFF_PARASITICS)
CLOCK_NETLIST   ?= $(RESULT_DIR)/final.v
CLOCK_BAD_CASE  := tests/cases/clock_slow_buffer.tcl

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
CLOCK_CORNERS   := slow fast
CLOCK_DOMAINS   := func_6400 {ctl_clk noc_clk} func_4800 {ctl_clk noc_clk} scan_shift scan_clk
CLOCK_MAX_SKEW  := 80
# Release 1.1's own goal for scan_clk over both trees, judged beside the limit
CLOCK_SKEW_GOALS := scan_clk 72
CLOCK_INSERTION := hbm_a:ctl_clk:420 hbm_b:ctl_clk:420 noc_clk:noc_clk:350
CLOCK_MAX_MATCH := 20

# ----------------------------------------------------------------------------
# One timing session per mode and corner
# ----------------------------------------------------------------------------
# Each session loads one corner only, because with several corners loaded a
# generated clock's latency mixes them. Sessions always run again, since the
# parasitics are rewritten in place by every sign-off run.
clock_tables = $(foreach mode,$(2),$(foreach corner,$(3),$(1)/$(mode).$(corner).tsv))

# clock_sessions DIR, CASE
define clock_sessions
$(1)/%.tsv: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	env CLOCK_MODE=$$(basename $$*) CLOCK_CORNER=$$(subst .,,$$(suffix $$*)) CLOCK_NETLIST=$$(CLOCK_NETLIST) \
	  CLOCK_SPEF_DIR=$$(CLOCK_SPEF_DIR) CLOCK_TABLE=$$@ CLOCK_CASE=$(2) \
	  $$(PIN) sta -threads $$(THREADS) -no_init -no_splash -exit checks/clock_report.tcl > $$(basename $$@).log 2>&1 \
	  || { grep -E '^(ERROR|Error)' $$(basename $$@).log; echo "clock check: session $$* failed"; exit 1; }
	@tail -1 $$(basename $$@).log
endef

$(eval $(call clock_sessions,$(CLOCK_CHECK_DIR),))
$(eval $(call clock_sessions,$(CLOCK_BAD_DIR),$(CLOCK_BAD_CASE)))

# clock_verdict DIR, MODES, CORNERS
clock_verdict = env CLOCK_MODES='$(2)' CLOCK_CORNERS='$(3)' CLOCK_DOMAINS='$(CLOCK_DOMAINS)' \
  CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_SKEW_GOALS='$(CLOCK_SKEW_GOALS)' CLOCK_INSERTION='$(CLOCK_INSERTION)' CLOCK_MAX_MATCH=$(CLOCK_MAX_MATCH) \
  SDC_DIR=$(SDC_DIR) tclsh checks/clock_verdict.tcl $(1)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: clock-check clock-check-fails

clock-check: $(call clock_tables,$(CLOCK_CHECK_DIR),$(MODES),$(CLOCK_CORNERS))
	$(call clock_verdict,$(CLOCK_CHECK_DIR),$(MODES),$(CLOCK_CORNERS)) > $(CLOCK_CHECK_DIR)/verdict.log 2>&1; \
	  status=$$?; cat $(CLOCK_CHECK_DIR)/verdict.log; exit $$status

# The kept bad case slows one buffer of the ctl_clk tree and the hbm_a leg
# of the mux. The two functional modes at the slow corner show both misses,
# and this target passes only if the check fails on ctl_clk skew and on the
# latency match.
clock-check-fails: $(call clock_tables,$(CLOCK_BAD_DIR),func_6400 func_4800,slow)
	! $(call clock_verdict,$(CLOCK_BAD_DIR),func_6400 func_4800,slow) > $(CLOCK_BAD_DIR)/verdict.log 2>&1
	grep -E '^(skew +func_6400 +slow +ctl_clk|match) .* FAIL$$' $(CLOCK_BAD_DIR)/verdict.log
	@test $$(grep -cE '^skew +func_6400 +slow +ctl_clk .* FAIL$$' $(CLOCK_BAD_DIR)/verdict.log) -eq 1
	@test $$(grep -cE '^match .* FAIL$$' $(CLOCK_BAD_DIR)/verdict.log) -eq 1
