# ============================================================================
# picture.mk : layout picture with the units in colour
# ============================================================================
.PHONY: unit-picture unit-picture-fails

UNIT_PICTURE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
UNIT_PICTURE_DEF     ?= $(RESULT_DIR)/final.def
UNIT_PICTURE_PNG     ?= $(RESULT_DIR)/units.png
UNIT_PICTURE_MACROS  := 19
UNIT_PICTURE_LEFS    := $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
UNIT_PICTURE_BAD_DIR := $(RESULT_DIR)/unit_picture_bad
UNIT_PICTURE_CASE    := tests/cases/unit_picture_18_macros.def

# The caption names the run, for example UNIT_PICTURE_RUN='run 16 (commit 633942f)'.
UNIT_PICTURE_RUN     ?=
UNIT_PICTURE_CAPTION := $(LEVEL) $(UNIT_PICTURE_RUN), $(notdir $(UNIT_PICTURE_DEF)), cells coloured by unit

run_unit_picture = $(PIN) $(UNIT_PICTURE_PYTHON) flow/unit_picture.py $(1) $(2) \
  --lef $(UNIT_PICTURE_LEFS) --macros $(UNIT_PICTURE_MACROS) --caption "$(UNIT_PICTURE_CAPTION)"

# The DEF is taken as it stands, so that a picture never starts a layout run.
unit-picture:
	@test -n "$(UNIT_PICTURE_RUN)" || { echo "unit-picture: UNIT_PICTURE_RUN must name the run and its commit"; exit 1; }
	@rm -f $(UNIT_PICTURE_PNG)
	$(call run_unit_picture,$(UNIT_PICTURE_DEF),$(UNIT_PICTURE_PNG))

# The kept bad case is a small placed DEF with 18 macros. This target passes
# only if the script stops on the macro count and writes no picture.
unit-picture-fails:
	@mkdir -p $(UNIT_PICTURE_BAD_DIR)
	@rm -f $(UNIT_PICTURE_BAD_DIR)/units.png
	! $(call run_unit_picture,$(UNIT_PICTURE_CASE),$(UNIT_PICTURE_BAD_DIR)/units.png) \
	  2> $(UNIT_PICTURE_BAD_DIR)/unit_picture.log
	@cat $(UNIT_PICTURE_BAD_DIR)/unit_picture.log
	@grep -q 'found 18 SRAM macros in $(UNIT_PICTURE_CASE), expected 19' $(UNIT_PICTURE_BAD_DIR)/unit_picture.log || \
	  { echo "unit-picture-fails: the script did not stop on the macro count"; exit 1; }
	@test ! -e $(UNIT_PICTURE_BAD_DIR)/units.png || \
	  { echo "unit-picture-fails: a picture was written"; exit 1; }
