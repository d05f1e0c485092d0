# ============================================================================
# views.mk : hand-off views of the finished block
# ============================================================================

VIEW_DIR     := $(RESULT_DIR)/views
VIEW_RUN_DIR := $(RESULT_DIR)/views_run
VIEW_CORNERS := slow fast
VIEW_RTL     := rtl/$(DESIGN).sv

VIEW_ABSTRACT := $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v \
                 $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_SPEF     := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)
VIEW_MODELS   := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_GDS      := $(VIEW_DIR)/$(DESIGN).gds

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# M8 carries the block's own mesh and is blocked with the signal layers. M9
# holds the supply pins.
VIEW_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8
VIEW_SIGNAL_LAYERS  := M1 M2 M3 M4 M5 M6 M7
VIEW_SUPPLY_LAYER   := M9
VIEW_PIN_SIDES      := south:dfi_*,hbm_a,hbm_b north:noc_* west:ctl_rst_n,scan_*

export VIEW_DIR VIEW_RUN_DIR VIEW_CORNERS VIEW_RTL VIEW_BLOCKED_LAYERS

# ----------------------------------------------------------------------------
# Content stamp
# ----------------------------------------------------------------------------
ifeq ($(value stamp),)
$(error views.mk needs the stamp macro of the Makefile: include it after that)
endif

VIEWS_INPUTS   := $(RESULT_DIR)/final.odb $(RESULT_DIR)/final.def $(RESULT_DIR)/final.gds $(SDC_FILES) $(VIEW_RTL) \
                  flow/views.tcl flow/view_parasitics.tcl flow/timing_model.tcl flow/port_order.tcl \
                  tools/layout_stage.tcl tools/tools.mk mk/views.mk
VIEWS_SETTINGS := $(MODES) $(VIEW_CORNERS) $(LAYOUT_VT) $(MACROS) $(VIEW_BLOCKED_LAYERS) $(LAYOUT_TOOL_VERSION)

$(eval $(call stamp,views,$(VIEWS_INPUTS),$(VIEWS_SETTINGS)))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
.PHONY: views views-check views-check-fails

views: $(VIEW_ABSTRACT) $(VIEW_SPEF) $(VIEW_MODELS) $(VIEW_GDS) views-check

$(VIEW_ABSTRACT) &: $(RESULT_DIR)/views.sha256
	@mkdir -p $(VIEW_DIR) $(VIEW_RUN_DIR)
	@rm -f $(VIEW_ABSTRACT)
	$(PIN) $(call run_views,flow/views.tcl,$(VIEW_RUN_DIR)/abstract.json) > $(VIEW_RUN_DIR)/abstract.log 2>&1 \
	  || { tail -40 $(VIEW_RUN_DIR)/abstract.log; exit 1; }
	@grep -E '^abstract:' $(VIEW_RUN_DIR)/abstract.log

# The parasitics are extracted from the DEF by OpenROAD, as sign-off does.
$(VIEW_SPEF) &: $(RESULT_DIR)/views.sha256
	@mkdir -p $(VIEW_DIR) $(VIEW_RUN_DIR)
	@rm -f $(VIEW_SPEF)
	$(PIN) openroad -threads $(THREADS) -no_init -no_splash -exit flow/view_parasitics.tcl \
	  > $(VIEW_RUN_DIR)/parasitics.log 2>&1 || { tail -40 $(VIEW_RUN_DIR)/parasitics.log; exit 1; }
	@grep -E '^parasitics:' $(VIEW_RUN_DIR)/parasitics.log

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
# Pin order and abstract
# ----------------------------------------------------------------------------
run_pin_order = python3 checks/pin_order.py --rtl $(VIEW_RTL) --top $(DESIGN) --netlist $(1) $(2)
run_lef_check = python3 checks/lef_check.py --lef $(1) --top $(DESIGN) --def $(RESULT_DIR)/final.def \
  --blocked $(VIEW_BLOCKED_LAYERS) --signal-layers $(VIEW_SIGNAL_LAYERS) --supply-layer $(VIEW_SUPPLY_LAYER) \
  $(foreach side,$(VIEW_PIN_SIDES),--side '$(side)')

views-check: $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).lef $(VIEW_MODELS)
	$(call run_pin_order,$(VIEW_DIR)/$(DESIGN).v,$(VIEW_DIR)/$(DESIGN).lef $(VIEW_MODELS)) \
	  > $(VIEW_RUN_DIR)/pin_order.log 2>&1; status=$$?; cat $(VIEW_RUN_DIR)/pin_order.log; \
	  $(call run_lef_check,$(VIEW_DIR)/$(DESIGN).lef) > $(VIEW_RUN_DIR)/lef_check.log 2>&1 || status=1; \
	  cat $(VIEW_RUN_DIR)/lef_check.log; exit $$status

# The kept bad cases swap the names hbm_a and hbm_b in copies of the views,
# and block the notch on M3 and move hbm_b to M9 in a copy of the LEF. This
# target passes only if the pin order then fails on both at the first pin,
# and the LEF check on the M3 obstruction, the notch and the signal pins.
VIEW_BAD_DIR := $(VIEW_RUN_DIR)/swapped
VIEW_BAD     := $(VIEW_BAD_DIR)/$(DESIGN).lef $(VIEW_BAD_DIR)/$(DESIGN)_$(firstword $(MODES))_slow.lib
VIEW_BAD_LEF := $(VIEW_RUN_DIR)/notch_blocked/$(DESIGN).lef

views-check-fails: $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_$(firstword $(MODES))_slow.lib
	@mkdir -p $(VIEW_BAD_DIR) $(dir $(VIEW_BAD_LEF))
	sed -f tests/cases/pin_order_swap.sed $(VIEW_DIR)/$(DESIGN).lef > $(VIEW_BAD_DIR)/$(DESIGN).lef
	sed -f tests/cases/pin_order_swap.sed $(VIEW_DIR)/$(DESIGN)_$(firstword $(MODES))_slow.lib \
	  > $(VIEW_BAD_DIR)/$(DESIGN)_$(firstword $(MODES))_slow.lib
	! $(call run_pin_order,$(VIEW_DIR)/$(DESIGN).v,$(VIEW_BAD)) > $(VIEW_BAD_DIR)/pin_order.log 2>&1
	grep -E '^FAIL .*: pin 1 is hbm_b where the RTL order has hbm_a$$' $(VIEW_BAD_DIR)/pin_order.log
	@test $$(grep -cE '^FAIL .*: pin 1 is hbm_b where' $(VIEW_BAD_DIR)/pin_order.log) -eq 2
	sed -f tests/cases/lef_notch_blocked.sed $(VIEW_DIR)/$(DESIGN).lef > $(VIEW_BAD_LEF)
	! $(call run_lef_check,$(VIEW_BAD_LEF)) > $(dir $(VIEW_BAD_LEF))lef_check.log 2>&1
	grep -E '^FAIL (obstruction M3|notch|signal pins):' $(dir $(VIEW_BAD_LEF))lef_check.log
	@test $$(grep -cE '^FAIL ' $(dir $(VIEW_BAD_LEF))lef_check.log) -eq 3
	@grep -q '^FAIL signal pins: .*hbm_b on M9' $(dir $(VIEW_BAD_LEF))lef_check.log

include mk/port_compare.mk
