# ============================================================================
# mutant_proof.mk : formal proof that mutant 8 is unobservable
# ============================================================================

MUTANT_PROOF_DIR ?= build/mutant8

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The script passes only when the proof of mutant 8 ends PASS and the kept
# bad case (control_valid held after its acknowledgement) fails at the ports.
.PHONY: mutant8-proof
mutant8-proof:
	@mkdir -p $(MUTANT_PROOF_DIR)
	TMPDIR=/tmp $(PIN) bash checks/mutant8/run.sh $(MUTANT_PROOF_DIR) > $(MUTANT_PROOF_DIR)/check.log 2>&1; status=$$?; \
	  cat $(MUTANT_PROOF_DIR)/check.log; exit $$status
