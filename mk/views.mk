# ============================================================================
# views.mk : hand-off views of the finished block
# ============================================================================

VIEW_DIR     := $(RESULT_DIR)/views
VIEW_RUN_DIR := $(RESULT_DIR)/views_run
VIEW_CORNERS := slow fast
VIEW_RTL     := rtl/$(DESIGN).sv

VIEW_ABSTRACT := $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef) \
                 $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_MODELS   := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_GDS      := $(VIEW_DIR)/$(DESIGN).gds

export VIEW_DIR VIEW_RUN_DIR VIEW_CORNERS VIEW_RTL

# ----------------------------------------------------------------------------
# Content stamp
# ----------------------------------------------------------------------------
ifeq ($(value stamp),)
$(error views.mk needs the stamp macro of the Makefile: include it after that)
endif

VIEWS_INPUTS   := $(RESULT_DIR)/final.odb $(RESULT_DIR)/final.gds $(SDC_FILES) $(VIEW_RTL) \
                  flow/views.tcl flow/timing_model.tcl flow/port_order.tcl \
                  tools/layout_stage.tcl tools/tools.mk mk/views.mk
VIEWS_SETTINGS := $(MODES) $(VIEW_CORNERS) $(LAYOUT_VT) $(MACROS) $(LAYOUT_TOOL_VERSION)

$(eval $(call stamp,views,$(VIEWS_INPUTS),$(VIEWS_SETTINGS)))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
.PHONY: views views-check views-check-fails

views: $(VIEW_ABSTRACT) $(VIEW_MODELS) $(VIEW_GDS) views-check

$(VIEW_ABSTRACT) &: $(RESULT_DIR)/views.sha256
	@mkdir -p $(VIEW_DIR) $(VIEW_RUN_DIR)
	@rm -f $(VIEW_ABSTRACT)
	$(PIN) $(call run_views,flow/views.tcl,$(VIEW_RUN_DIR)/abstract.json) > $(VIEW_RUN_DIR)/abstract.log 2>&1 \
	  || { tail -40 $(VIEW_RUN_DIR)/abstract.log; exit 1; }
	@grep -E '^abstract:' $(VIEW_RUN_DIR)/abstract.log

# Each model is written in a session of its own, with one mode and one corner.
define view_model
$(VIEW_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEW_DIR)/$(DESIGN)_$(1).sdc $(VIEW_DIR)/$(DESIGN)_$(2).spef $(RESULT_DIR)/views.sha256
	@rm -f $$@
	$(PIN) env VIEW_MODE=$(1) VIEW_CORNER=$(2) $(call run_views,flow/timing_model.tcl,$(VIEW_RUN_DIR)/$(1)_$(2).json) \
	  > $(VIEW_RUN_DIR)/$(1)_$(2).log 2>&1 || { tail -40 $(VIEW_RUN_DIR)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

$(VIEW_GDS): $(RESULT_DIR)/final.gds $(RESULT_DIR)/views.sha256
	@mkdir -p $(VIEW_DIR)
	cp $(RESULT_DIR)/final.gds $@

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
run_pin_order = python3 checks/pin_order.py --rtl $(VIEW_RTL) --top $(DESIGN) --netlist $(1) $(2)

views-check: $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).lef $(VIEW_MODELS)
	$(call run_pin_order,$(VIEW_DIR)/$(DESIGN).v,$(VIEW_DIR)/$(DESIGN).lef $(VIEW_MODELS)) \
	  > $(VIEW_RUN_DIR)/pin_order.log 2>&1; status=$$?; cat $(VIEW_RUN_DIR)/pin_order.log; exit $$status

# The kept bad case swaps the names hbm_a and hbm_b in copies of the views.
# This target passes only if the check then fails on both at the first pin.
VIEW_BAD_DIR := $(VIEW_RUN_DIR)/swapped
VIEW_BAD     := $(VIEW_BAD_DIR)/$(DESIGN).lef $(VIEW_BAD_DIR)/$(DESIGN)_$(firstword $(MODES))_slow.lib

views-check-fails: $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_$(firstword $(MODES))_slow.lib
	@mkdir -p $(VIEW_BAD_DIR)
	sed -f tests/cases/pin_order_swap.sed $(VIEW_DIR)/$(DESIGN).lef > $(VIEW_BAD_DIR)/$(DESIGN).lef
	sed -f tests/cases/pin_order_swap.sed $(VIEW_DIR)/$(DESIGN)_$(firstword $(MODES))_slow.lib \
	  > $(VIEW_BAD_DIR)/$(DESIGN)_$(firstword $(MODES))_slow.lib
	! $(call run_pin_order,$(VIEW_DIR)/$(DESIGN).v,$(VIEW_BAD)) > $(VIEW_BAD_DIR)/pin_order.log 2>&1
	grep -E '^FAIL .*: pin 1 is hbm_b where the RTL order has hbm_a$$' $(VIEW_BAD_DIR)/pin_order.log
	@test $$(grep -cE '^FAIL .*: pin 1 is hbm_b where' $(VIEW_BAD_DIR)/pin_order.log) -eq 2
