# ============================================================================
# regress.mk : seed regression of the testbench, outside CI
# ============================================================================

REGRESS_DIR        ?= $(RESULT_DIR)/regress
REGRESS_SEEDS      ?= 50
REGRESS_JOBS       ?= 4
REGRESS_TESTS      := workload random directed stall rate_switch reset_ctl reset_noc reset_both \
                      config scan cross_ctl cross_noc cross_both init_4800 early_request \
                      writeback_stream fill_across_reset short_latency
REGRESS_RANDOM     := reset_ctl reset_noc reset_both cross_ctl cross_noc cross_both
REGRESS_KEPT       := tests/cases/regress_kept.txt

# Every test runs from the simulator's usual start, and the reset tests also
# from a random start state of every register and memory of the design.
.PHONY: regress regress-fails
regress:
	@mkdir -p $(REGRESS_DIR)
	@{ for simulator in $(REGRESS_SIMULATORS); do \
	     for test in $(REGRESS_TESTS); do echo "$$simulator $$test x $$(seq -s ' ' 1 $(REGRESS_SEEDS))"; done; \
	     for test in $(REGRESS_RANDOM); do echo "$$simulator $$test random $$(seq -s ' ' 1 $(REGRESS_SEEDS))"; done; \
	   done; cat $(REGRESS_KEPT); } > $(REGRESS_DIR)/list.txt
	REGRESS_JOBS=$(REGRESS_JOBS) $(PIN) tools/regress.sh $(REGRESS_DIR)/runs $(REGRESS_DIR)/list.txt
	cp $(REGRESS_DIR)/runs/summary.txt $(REGRESS_DIR)/summary.txt

# The kept bad case drops the write of a partial WRITE's merged bytes. This
# target passes only if the regression fails and lists failing seeds.
REGRESS_BAD_CASE := tests/cases/regress_lost_merge.sed
regress-fails:
	@mkdir -p $(REGRESS_DIR)_bad
	@echo "$(firstword $(REGRESS_SIMULATORS)) random x 1 2 3 4" > $(REGRESS_DIR)_bad/list.txt
	! REGRESS_JOBS=$(REGRESS_JOBS) $(PIN) tools/regress.sh $(REGRESS_DIR)_bad/runs $(REGRESS_DIR)_bad/list.txt \
	  $(REGRESS_BAD_CASE) > $(REGRESS_DIR)_bad/regress.log 2>&1
	grep -E '^failures +[1-9]' $(REGRESS_DIR)_bad/runs/summary.txt
