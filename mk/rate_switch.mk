# ============================================================================
# rate_switch.mk : rate switches under traffic, ctl_clk phase check
# ============================================================================

RATE_SWITCH_DIR        := $(RESULT_DIR)/rate_switch
RATE_SWITCH_CASE       := tests/cases/rate_switch_no_handoff.sed
RATE_SWITCH_DELAY_CASE := tests/cases/rate_switch_slow_rise.sed
RATE_SWITCH_SPEF_DIR   ?= $(SIGNOFF_PARASITICS)
RATE_SWITCH_SDF_DIR    := $(RATE_SWITCH_DIR)/sdf
NETLIST                ?= $(RESULT_DIR)/final.v

.PHONY: rate-switch rate-switch-netlist rate-switch-fails
.PHONY: rate-switch-sdf rate-switch-timed rate-switch-timed-slow rate-switch-timed-fast rate-switch-timed-fails

rate-switch:
	$(PIN) tools/rate_switch.sh $(RATE_SWITCH_DIR)/rtl rtl

# The netlist is not a prerequisite, so this target never starts the layout
# flow. A missing netlist fails the check.
rate-switch-netlist:
	$(PIN) tools/rate_switch.sh $(RATE_SWITCH_DIR)/netlist netlist $(NETLIST)

# The kept bad case turns each mux leg on without waiting for the other to
# stop. This target passes only if every run fails on a short ctl_clk phase.
rate-switch-fails:
	! $(PIN) tools/rate_switch.sh $(RATE_SWITCH_DIR)/bad rtl $(RATE_SWITCH_CASE)
	grep -m1 'phase of .* shorter than 500' $(RATE_SWITCH_DIR)/bad/run_1.log
	@test $$(grep -c '^run [0-9]*: FAIL' $(RATE_SWITCH_DIR)/bad/rate_switch.txt) -eq \
	      $$(ls $(RATE_SWITCH_DIR)/bad/run_*.log | wc -l)
	@test $$(grep -l 'phase of .* shorter than 500' $(RATE_SWITCH_DIR)/bad/run_*.log | wc -l) -eq \
	      $$(ls $(RATE_SWITCH_DIR)/bad/run_*.log | wc -l)

# ----------------------------------------------------------------------------
# Routed netlist with cell and wire delays
# ----------------------------------------------------------------------------
# One SDF a corner, from the sign-off parasitics. The slow corner runs on
# its late delays and the fast corner on its early ones. The netlist is no
# prerequisite, so that no layout run starts here, and the session fails on
# parasitics older than it.
sdf_tag = $(if $(filter slow,$(1)),SS,FF)

define rate_switch_sdf
$(RATE_SWITCH_SDF_DIR)/$(1).sdf: $(RATE_SWITCH_SPEF_DIR)/$(call sdf_tag,$(1)).spef \
    checks/rate_switch/write_sdf.tcl checks/rate_switch/libraries.tcl checks/corner_libraries.tcl constraints/ports.sdc
	@mkdir -p $$(@D)
	@rm -f $$@
	env SDF_CORNER=$(1) SDF_NETLIST=$(NETLIST) SDF_SPEF=$(RATE_SWITCH_SPEF_DIR)/$(call sdf_tag,$(1)).spef SDF_FILE=$$@ \
	  $$(PIN) sta -threads $$(THREADS) -no_init -no_splash -exit checks/rate_switch/write_sdf.tcl > $$(@D)/$(1).log 2>&1 \
	  || { grep -E '^(ERROR|Error)' $$(@D)/$(1).log; rm -f $$@; exit 1; }
	@tail -1 $$(@D)/$(1).log
endef
$(foreach corner,slow fast,$(eval $(call rate_switch_sdf,$(corner))))

rate-switch-sdf: $(RATE_SWITCH_SDF_DIR)/slow.sdf $(RATE_SWITCH_SDF_DIR)/fast.sdf

# An SDF older than the netlist belongs to an earlier layout.
sdf_current = test $(1) -nt $(NETLIST) || { echo "rate switch: $(1) is older than $(NETLIST)"; exit 1; }

rate-switch-timed: rate-switch-timed-slow rate-switch-timed-fast

rate-switch-timed-slow: $(RATE_SWITCH_SDF_DIR)/slow.sdf
	@$(call sdf_current,$<)
	$(PIN) tools/rate_switch.sh $(RATE_SWITCH_DIR)/timed_slow timed $(NETLIST) $< max

rate-switch-timed-fast: $(RATE_SWITCH_SDF_DIR)/fast.sdf
	@$(call sdf_current,$<)
	$(PIN) tools/rate_switch.sh $(RATE_SWITCH_DIR)/timed_fast timed $(NETLIST) $< min

# The kept bad case delays the rising edge of the test mux output by 200 ps
# at the slow corner. This target passes only if every run fails on a short
# high phase at the mux output and at the leaf.
rate-switch-timed-fails: $(RATE_SWITCH_SDF_DIR)/slow.sdf
	@$(call sdf_current,$<)
	! $(PIN) tools/rate_switch.sh $(RATE_SWITCH_DIR)/timed_bad timed $(NETLIST) $< max $(RATE_SWITCH_DELAY_CASE)
	grep -m1 'u_scan_mux/Y .* high phase of .* shorter than 500' $(RATE_SWITCH_DIR)/timed_bad/run_1.log
	grep -m1 '/CLK .* high phase of .* shorter than 500' $(RATE_SWITCH_DIR)/timed_bad/run_1.log
	@test $$(grep -c '^run [0-9]*: FAIL' $(RATE_SWITCH_DIR)/timed_bad/rate_switch.txt) -eq \
	      $$(ls $(RATE_SWITCH_DIR)/timed_bad/run_*.log | wc -l)

# ----------------------------------------------------------------------------
# Mux gate enables in sign-off timing
# ----------------------------------------------------------------------------
# One session a mode and corner, each with one corner's libraries only. A
# session writes its rows whether it passes or not, and the table only when
# it passes.
ENABLE_DIR     := $(RATE_SWITCH_DIR)/enables
ENABLE_BAD_DIR := $(RATE_SWITCH_DIR)/enables_bad
ENABLE_CASE    := tests/cases/rate_switch_late_enable.tcl
ENABLE_MODES   := func_6400 func_4800
ENABLE_CHECKS  := 6

enable_tables = $(foreach mode,$(2),$(foreach corner,$(3),$(1)/$(mode).$(corner).tsv))

# enable_sessions DIR, CASE
define enable_sessions
$(1)/%.tsv: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	env ENABLE_MODE=$$(basename $$*) ENABLE_CORNER=$$(subst .,,$$(suffix $$*)) ENABLE_NETLIST=$$(NETLIST) \
	  ENABLE_SPEF=$$(RATE_SWITCH_SPEF_DIR)/$$(call sdf_tag,$$(subst .,,$$(suffix $$*))).spef \
	  ENABLE_TABLE=$$(basename $$@).rows ENABLE_CASE=$(2) \
	  $$(PIN) sta -threads $$(THREADS) -no_init -no_splash -exit checks/rate_switch/leg_enables.tcl \
	  > $$(basename $$@).log 2>&1; status=$$$$?; tail -1 $$(basename $$@).log; \
	  grep -E '^(ERROR|Error)' $$(basename $$@).log; test $$$$status -eq 0 && cp $$(basename $$@).rows $$@
endef

$(eval $(call enable_sessions,$(ENABLE_DIR),))
$(eval $(call enable_sessions,$(ENABLE_BAD_DIR),$(ENABLE_CASE)))

.PHONY: rate-switch-enables rate-switch-enables-fails

# Every session must pass and give all of its rows.
rate-switch-enables: $(call enable_tables,$(ENABLE_DIR),$(ENABLE_MODES),slow fast)
	cat $^ | tee $(ENABLE_DIR)/enables.txt
	@test $$(grep -c ' pass$$' $(ENABLE_DIR)/enables.txt) -eq $$(( $(ENABLE_CHECKS) * $(words $^) ))

# The kept bad case delays leg a's enable by 900 ps and takes the check off
# leg b's. This target passes only if the session fails on both.
rate-switch-enables-fails:
	! $(MAKE) --no-print-directory $(ENABLE_BAD_DIR)/func_6400.slow.tsv
	grep -E '^setup +func_6400 +slow +u_clock_mux.u_icg_a/ENA +-[0-9.]+ +FAIL$$' $(ENABLE_BAD_DIR)/func_6400.slow.rows
	grep -E '^(setup|hold) +func_6400 +slow +u_clock_mux.u_icg_b/ENA +- +FAIL no ' $(ENABLE_BAD_DIR)/func_6400.slow.rows
