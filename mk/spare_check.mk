# ============================================================================
# spare_check.mk : spare cell groups and their reach in a final DEF
# ============================================================================

SPARE_CHECK_DEF  ?= $(RESULT_DIR)/final.def
SPARE_CHECK_DIR  ?= $(dir $(SPARE_CHECK_DEF))spare_check
SPARE_DISTANCE   ?= 30
SPARE_BAD_CASE   := tests/cases/spare_lost_group.sed
SPARE_CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# run_spare_check DEF
run_spare_check = python3 checks/spare_check.py $(1) --distance $(SPARE_DISTANCE) --lef $(SPARE_CHECK_LEFS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: spare-check spare-check-fails

spare-check: $(SPARE_CHECK_DEF)
	@mkdir -p $(SPARE_CHECK_DIR)
	$(PIN) $(call run_spare_check,$<) > $(SPARE_CHECK_DIR)/check.log 2>&1; status=$$?; \
	  cat $(SPARE_CHECK_DIR)/check.log; exit $$status

# The kept bad case takes the south-west corner's group out of a copy of the
# DEF. This target passes only if the check then fails on the reach alone,
# naming the corner's sites.
spare-check-fails: $(SPARE_CHECK_DEF)
	@mkdir -p $(SPARE_CHECK_DIR)
	sed -f $(SPARE_BAD_CASE) $< > $(SPARE_CHECK_DIR)/lost_group.def
	! $(PIN) $(call run_spare_check,$(SPARE_CHECK_DIR)/lost_group.def) > $(SPARE_CHECK_DIR)/bad.log 2>&1
	grep -E '^FAIL +spare_coverage .*uncovered area' $(SPARE_CHECK_DIR)/bad.log
	@test $$(grep -c '^FAIL ' $(SPARE_CHECK_DIR)/bad.log) -eq 1
	@rm -f $(SPARE_CHECK_DIR)/lost_group.def
