# ============================================================================
# assertions.mk : bad RTL cases that must trip the RTL assertions
# ============================================================================

ASSERTION_DIR ?= $(RESULT_DIR)/assertions

# Each case in checks/assertions/cases.txt edits a copy of the RTL and runs
# one testbench run on it. This target passes only if every case fails that
# run on its own assertion.
.PHONY: assertions-fail
assertions-fail:
	@mkdir -p $(ASSERTION_DIR)
	$(PIN) checks/assertions/fire.sh $(ASSERTION_DIR)
