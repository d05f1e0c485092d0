# ============================================================================
# rate_switch.mk : rate switches under traffic, ctl_clk phase check
# ============================================================================

RATE_SWITCH_DIR  := $(RESULT_DIR)/rate_switch
RATE_SWITCH_CASE := tests/cases/rate_switch_no_handoff.sed
NETLIST          ?= $(RESULT_DIR)/final.v

.PHONY: rate-switch rate-switch-netlist rate-switch-fails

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
