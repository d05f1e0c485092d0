# ============================================================================
# base_digests.mk : release 1.1's layout digests before an ECO
# ============================================================================

BASE_DIGESTS     := eco/eco1/base.sha256
# Release 1.1 was built with 8 threads, and every layout stage's stamp holds
# the thread count, so it is always rebuilt with 8.
BASE_THREADS     := 8
BASE_DIGEST_CASE := tests/cases/base_def_filler_moved.sed
BASE_BAD_DIR     := $(RESULT_DIR)/base_digests_bad

base_digest_lines = grep -v '^\#' $(BASE_DIGESTS)

# check_base_digests DIR
check_base_digests = $(base_digest_lines) | (cd $(1) && sha256sum --check --strict -)

.PHONY: base-digests base-digests-fails base-threads

base-threads:
	@echo $(BASE_THREADS)

# The rebuilt final DEF and netlist must equal release 1.1's byte for byte.
base-digests:
	$(call check_base_digests,$(BASE_DIR))

# The kept bad case moves one fill cell in a copy of the final DEF. This
# target passes only if the check fails on the DEF and passes the netlist.
base-digests-fails:
	@mkdir -p $(BASE_BAD_DIR)
	sed -f $(BASE_DIGEST_CASE) $(BASE_DIR)/final.def > $(BASE_BAD_DIR)/final.def
	@! cmp -s $(BASE_DIR)/final.def $(BASE_BAD_DIR)/final.def || \
	  { echo "base-digests-fails: $(BASE_DIGEST_CASE) changed nothing"; exit 1; }
	cp $(BASE_DIR)/final.v $(BASE_BAD_DIR)/final.v
	! $(call check_base_digests,$(BASE_BAD_DIR)) > $(BASE_BAD_DIR)/check.log 2>&1
	@cat $(BASE_BAD_DIR)/check.log
	grep -qx 'final.def: FAILED' $(BASE_BAD_DIR)/check.log
	grep -qx 'final.v: OK' $(BASE_BAD_DIR)/check.log
	@rm -f $(BASE_BAD_DIR)/final.def $(BASE_BAD_DIR)/final.v
