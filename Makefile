# ============================================================================
# Makefile : hbm_dcc implementation flow
# ============================================================================

DESIGN           := hbm_dcc
BANK_QUEUE_DEPTH ?= 3
THREADS          ?= 8
CPUS             ?= 0-$(shell expr $(THREADS) - 1)

# A level is the released design or one ECO on its routed database
# (LEVEL=hbm_dcc_eco1), each with its own build folder and sign-off.
LEVEL        ?= $(DESIGN)
ECO          := $(patsubst $(DESIGN)_%,%,$(filter-out $(DESIGN),$(LEVEL)))
RESULT_DIR   := build/$(LEVEL)
BASE_DIR     := build/$(DESIGN)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  := /opt/signoff

# Every tool run is pinned to the same CPUs that its thread count names.
PIN := taskset -c $(CPUS)

include tools/tools.mk
include tools/eco.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# An ECO level's design file names the patched copies under its build folder.
DESIGN_JSON  := $(if $(ECO),eco/$(ECO)/design.json,design.json)
RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SDC_DIR      ?= constraints
SDC_FILE     := $(SDC_DIR)/func_6400.sdc
MODES        := func_6400 func_4800 scan_shift
SDC_FILES    := $(sort $(wildcard $(SDC_DIR)/*.sdc))
MACROS       := fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------
# SLVT is held back until timing asks for it (at most 28% of the cells).
SYNTH_VT       := R L
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*

# ----------------------------------------------------------------------------
# Floorplan settings
# ----------------------------------------------------------------------------
# The clock tree is built from SLVT cells, which no other step may use.
LAYOUT_VT         := $(SYNTH_VT) SL
CLOCK_ONLY_CELLS  := *_ASAP7_75t_SL
PLACE_SITE        := asap7sc7p5t
CORE_UTILIZATION  := 53
CORE_ASPECT       := 0.5510
CORE_MARGIN       := 1.08
DIE_WIDTH         ?= 273.024
NORTH_BAND        := 40
SOUTH_BAND        := 10
NOC_PORT_BAND     := 5.4
MACRO_PIN_CHANNEL := 6.0
MACRO_HALO        := 1.0
TAP_CELL          := TAPCELL_ASAP7_75t_R
TAP_DISTANCE      := 25

# ----------------------------------------------------------------------------
# Placement settings
# ----------------------------------------------------------------------------
PLACE_DENSITY     := 0.62
CLOCK_PORTS       := hbm_a hbm_b noc_clk scan_clk
PORT_BUFFER       := BUFx4_ASAP7_75t_R
CLOCK_CORNER_WIDTH    := 12
CLOCK_CORNER_HEIGHT   := 8
CLOCK_CORNER_DENSITY  := 50
WRITER_REGION_WIDTH   := 20
WRITER_REGION_DENSITY := 70
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# ----------------------------------------------------------------------------
# Clock tree settings
# ----------------------------------------------------------------------------
CTS_WIRE_LAYER   := M5
CTS_TRUNK_LAYERS := M6-M7
CTS_ROOT_BUFFER  := BUFx16f_ASAP7_75t_SL
# The tree builder sizes each cell by its load. With BUFx12 as the smallest
# cell every leaf was a BUFx12f (1,045 of them in release run 1.3c), and the
# clock network drew 4.50 mW of the standard cells' 8.58 mW at TT. The
# smaller cells let most leaves take a BUFx6f, which has half the internal
# energy and input capacitance (run 23a: 909 BUFx6f, clock network 4.16 mW).
CTS_BUFFERS      := BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                    BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_MAX_SKEW     := 40
CTS_MACRO_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_LEG_GATE     := ICGx4_ASAP7_75t_SL
CTS_LEG_OR       := OR2x6_ASAP7_75t_SL
CTS_TEST_MUX     := AO22x2_ASAP7_75t_SL
TEST_SELECT_BUFFER := BUFx4_ASAP7_75t_R
CTS_CLOCK_GATE   := ICGx2_ASAP7_75t_SL
SCAN_DELAY_BUFFER  := BUFx2_ASAP7_75t_R
SCAN_DELAY_BUFFERS := 1
CTS_BRANCH_FANOUT  := 12
# Clock gates whose enable keeps less setup slack than this (ps) after the
# repair at the tree take the SLVT flavour of their size (flow/cts.tcl).
CTS_GATE_SETUP_SLACK := 20
# Hold is repaired on estimated wires with no margin beyond the SDC's 8 ps,
# and what the extraction after detailed routing finds short is repaired on
# the routed database. That repair keeps 5 ps in hand, for the difference
# between the flow's extraction and the sign-off's (0.4 ps at FF in run 12)
# and for the block's own clock pins at the top. At a margin of 0 the
# earlier repairs also pad ends that meet hold narrowly, and just under 0
# they do not. The routed repair then pads the ends under its 5 ps, with
# fewer cells than padding on global routes took (run 19).
SETUP_MARGIN     := 0
HOLD_MARGIN      := -0.1
ECO_HOLD_MARGIN  := 5
# Hold buffers on paths with less setup slack than this (ps) are taken out
# on the routed database, and put back only where the extraction needs them.
HOLD_RECOVERY_SLACK := 60
# Setup is repaired on the extracted routed database up to this margin (ps).
# The flow's extraction read 13 to 20 ps less slack than the sign-off's on
# the worst ends of runs 21b and 1.3c, so 40 keeps the sign-off above the
# project's goal of +45 ps at SS.
ECO_SETUP_MARGIN := 40
# The kit's largest hold buffer gives 34 to 40 ps at FF, three or four
# ordinary buffers' worth, so one cell serves most short pins. The list of
# cells that are not used bars it with every other xp cell, and hold repair
# alone takes it back.
HOLD_CELLS       := HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing and finishing settings
# ----------------------------------------------------------------------------
ROUTE_ADJUSTMENT  := 0.10
ROUTE_SLACK_FLOOR := 25
ROUTE_TIME_LIMIT  := 2400
FILL_CELLS        := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                     FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
GDS_ALLOW_EMPTY   := fake.*

export DESIGN RESULT_DIR DESIGN_JSON PLATFORM_DIR THREADS BANK_QUEUE_DEPTH RTL_FILES SDC_FILE SDC_DIR MODES MACROS
export SYNTH_VT DONT_USE_CELLS LAYOUT_VT CLOCK_ONLY_CELLS PLACE_SITE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN DIE_WIDTH
export NORTH_BAND SOUTH_BAND NOC_PORT_BAND MACRO_PIN_CHANNEL MACRO_HALO TAP_CELL TAP_DISTANCE
export PLACE_DENSITY CLOCK_PORTS PORT_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  CLOCK_CORNER_WIDTH CLOCK_CORNER_HEIGHT CLOCK_CORNER_DENSITY WRITER_REGION_WIDTH WRITER_REGION_DENSITY
export CTS_WIRE_LAYER CTS_TRUNK_LAYERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW \
  CTS_MACRO_BUFFER CTS_LEG_GATE CTS_LEG_OR CTS_TEST_MUX TEST_SELECT_BUFFER CTS_CLOCK_GATE SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN HOLD_RECOVERY_SLACK ECO_SETUP_MARGIN HOLD_CELLS SCAN_DELAY_BUFFER SCAN_DELAY_BUFFERS CTS_BRANCH_FANOUT CTS_GATE_SETUP_SLACK
export ROUTE_ADJUSTMENT ROUTE_SLACK_FLOOR ROUTE_TIME_LIMIT FILL_CELLS
export SDC_HELPER_DIR := $(SIGNOFF_DIR)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, not their dates:
# each stage depends on a stamp holding the sha256 of its input files and
# settings, and the stamp is rewritten only when that sum changes.
SYNTH_INPUTS     := $(RTL_FILES) $(SDC_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk
SYNTH_SETTINGS   := $(BANK_QUEUE_DEPTH) $(SYNTH_VT) $(DONT_USE_CELLS) $(MACROS) $(SYNTH_ALLOW) $(SYNTH_TOOL_VERSION)
LAYOUT_SCRIPTS   := flow/libraries.tcl tools/layout_stage.tcl tools/tools.mk
FLOORPLAN_INPUTS := $(RESULT_DIR)/synth.v $(SDC_FILES) $(LAYOUT_SCRIPTS) \
                    flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
FLOORPLAN_SETTINGS := $(LAYOUT_VT) $(PLACE_SITE) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) \
                    $(DIE_WIDTH) $(NORTH_BAND) $(SOUTH_BAND) $(NOC_PORT_BAND) $(MACRO_PIN_CHANNEL) \
                    $(MACRO_HALO) $(TAP_CELL) $(TAP_DISTANCE) $(LAYOUT_TOOL_VERSION)
PLACE_INPUTS     := $(RESULT_DIR)/floorplan.odb $(SDC_FILES) $(LAYOUT_SCRIPTS) \
                    flow/place.tcl flow/regions.tcl flow/scan.tcl
PLACE_SETTINGS   := $(MODES) $(PLACE_DENSITY) $(CLOCK_PORTS) $(PORT_BUFFER) $(CLOCK_CORNER_WIDTH) \
                    $(CLOCK_CORNER_HEIGHT) $(CLOCK_CORNER_DENSITY) $(WRITER_REGION_WIDTH) $(WRITER_REGION_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(THREADS) \
                    $(DONT_USE_CELLS) $(CLOCK_ONLY_CELLS) $(LAYOUT_TOOL_VERSION)
CTS_INPUTS       := $(RESULT_DIR)/placed.odb $(SDC_FILES) $(LAYOUT_SCRIPTS) flow/cts.tcl flow/scan.tcl flow/scan_order.tcl
CTS_SETTINGS     := $(MODES) $(SCAN_DELAY_BUFFER) $(SCAN_DELAY_BUFFERS) $(CTS_BRANCH_FANOUT) $(CTS_GATE_SETUP_SLACK) $(CTS_WIRE_LAYER) $(CTS_TRUNK_LAYERS) $(CTS_MACRO_BUFFER) $(CTS_LEG_GATE) $(CTS_LEG_OR) $(CTS_TEST_MUX) $(TEST_SELECT_BUFFER) $(CTS_CLOCK_GATE) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SKEW) \
                    $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(THREADS) \
                    $(DONT_USE_CELLS) $(CLOCK_ONLY_CELLS) $(LAYOUT_TOOL_VERSION)
ROUTE_INPUTS     := $(RESULT_DIR)/cts.odb $(SDC_FILES) $(LAYOUT_SCRIPTS) flow/route.tcl flow/reports.tcl
ROUTE_SETTINGS   := $(MODES) $(CTS_TRUNK_LAYERS) $(ROUTE_ADJUSTMENT) $(ROUTE_SLACK_FLOOR) $(ROUTE_TIME_LIMIT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) \
                    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(THREADS) $(DONT_USE_CELLS) $(CLOCK_ONLY_CELLS) $(LAYOUT_TOOL_VERSION)
ECO_INPUTS       := $(RESULT_DIR)/routed.odb $(SDC_FILES) $(LAYOUT_SCRIPTS) flow/eco.tcl flow/reports.tcl
ECO_SETTINGS     := $(MODES) $(CTS_TRUNK_LAYERS) $(ECO_HOLD_MARGIN) $(HOLD_RECOVERY_SLACK) $(ECO_SETUP_MARGIN) $(HOLD_CELLS) $(ROUTE_TIME_LIMIT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
                    $(THREADS) $(DONT_USE_CELLS) $(CLOCK_ONLY_CELLS) $(LAYOUT_TOOL_VERSION)
FINAL_INPUTS     := $(RESULT_DIR)/eco.odb $(SDC_FILES) $(LAYOUT_SCRIPTS) flow/final.tcl flow/reports.tcl
FINAL_SETTINGS   := $(MODES) $(FILL_CELLS) $(THREADS) $(LAYOUT_TOOL_VERSION)

# stamp STAGE, FILES, SETTINGS
define stamp
$(RESULT_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))
ifeq ($(LEVEL),$(DESIGN))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS)))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(PLACE_SETTINGS)))
$(eval $(call stamp,cts,$(CTS_INPUTS),$(CTS_SETTINGS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(ROUTE_SETTINGS)))
$(eval $(call stamp,eco,$(ECO_INPUTS),$(ECO_SETTINGS)))
$(eval $(call stamp,final,$(FINAL_INPUTS),$(FINAL_SETTINGS)))
endif

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place cts route eco final

synth: $(RESULT_DIR)/synth.v
place: $(RESULT_DIR)/placed.odb

$(RESULT_DIR)/synth.v: $(RESULT_DIR)/synth.sha256
	@rm -f $@
	$(PIN) $(RUN_SYNTHESIS) > $(RESULT_DIR)/synth.log 2>&1 || { tail -40 $(RESULT_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|cells$$' $(RESULT_DIR)/synth.log | head -3

# An ECO level replaces the layout stages with its own session (mk/ECO.mk).
ifeq ($(LEVEL),$(DESIGN))
floorplan: $(RESULT_DIR)/floorplan.odb
cts: $(RESULT_DIR)/cts.odb
route: $(RESULT_DIR)/routed.odb
eco: $(RESULT_DIR)/eco.odb
final: $(RESULT_DIR)/final.gds

$(RESULT_DIR)/floorplan.odb: $(RESULT_DIR)/floorplan.sha256
	@rm -f $@
	$(PIN) $(call run_layout,floorplan,$(FLOORPLAN_CHECKS)) > $(RESULT_DIR)/floorplan.log 2>&1 \
	  || { tail -40 $(RESULT_DIR)/floorplan.log; exit 1; }
	@grep -E '^(outline|cells|scan)[ :]' $(RESULT_DIR)/floorplan.log

$(RESULT_DIR)/placed.odb $(RESULT_DIR)/placed.def $(RESULT_DIR)/placed.v &: $(RESULT_DIR)/place.sha256
	@rm -f $(RESULT_DIR)/placed.odb
	$(PIN) $(call run_layout,place,$(PLACE_CHECKS)) > $(RESULT_DIR)/place.log 2>&1 \
	  || { tail -40 $(RESULT_DIR)/place.log; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(RESULT_DIR)/place.log

$(RESULT_DIR)/cts.odb $(RESULT_DIR)/cts.def &: $(RESULT_DIR)/cts.sha256
	@rm -f $(RESULT_DIR)/cts.odb
	$(PIN) $(call run_layout,cts,$(CTS_CHECKS)) > $(RESULT_DIR)/cts.log 2>&1 \
	  || { tail -40 $(RESULT_DIR)/cts.log; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(RESULT_DIR)/cts.log

$(RESULT_DIR)/routed.odb $(RESULT_DIR)/routed.def &: $(RESULT_DIR)/route.sha256
	@rm -f $(RESULT_DIR)/routed.odb
	$(PIN) $(call run_layout,route,$(ROUTE_CHECKS)) > $(RESULT_DIR)/route.log 2>&1 \
	  || { tail -40 $(RESULT_DIR)/route.log; cp -f $(RESULT_DIR)/routed.def $(RESULT_DIR)/routed_failed.def 2>/dev/null; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(RESULT_DIR)/route.log

$(RESULT_DIR)/eco.odb $(RESULT_DIR)/eco.def &: $(RESULT_DIR)/eco.sha256
	@rm -f $(RESULT_DIR)/eco.odb
	$(PIN) $(call run_layout,eco,$(ECO_CHECKS)) > $(RESULT_DIR)/eco.log 2>&1 \
	  || { tail -40 $(RESULT_DIR)/eco.log; exit 1; }
	@grep -E '^(eco:|worst slack|tns|Design area)' $(RESULT_DIR)/eco.log

$(RESULT_DIR)/final.odb $(RESULT_DIR)/final.def $(RESULT_DIR)/final.v &: $(RESULT_DIR)/final.sha256
	@rm -f $(RESULT_DIR)/final.odb
	$(PIN) $(call run_layout,final,$(FINAL_CHECKS)) > $(RESULT_DIR)/final.log 2>&1 \
	  || { tail -40 $(RESULT_DIR)/final.log; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(RESULT_DIR)/final.log
endif

# The GDS is merged by KLayout from the final DEF and the cells' own GDS, with
# the layer map of the platform's technology file. The copy of that file names
# every LEF by its full path, because KLayout reads the paths relative to the
# DEF's folder and would otherwise drop the vias with a warning only. The
# macros have no layout and stay empty cells.
GDS_CELLS := $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(RESULT_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt Makefile
	sed -e 's|<lef-files>.*</lef-files>||g' \
	    -e 's|</lefdef>|$(foreach lef,$(GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)</lefdef>|' $< > $@

$(RESULT_DIR)/final.gds: $(RESULT_DIR)/final.def $(RESULT_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PIN) klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(RESULT_DIR)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(RESULT_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(RESULT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(RESULT_DIR)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Pictures and checks of the placed and routed design
# ----------------------------------------------------------------------------
.PHONY: picture equivalence early floorplan-check floorplan-check-fails floorplan-check-routed \
        floorplan-check-routed-fails check

picture: $(RESULT_DIR)/placed.png $(RESULT_DIR)/final.png

$(RESULT_DIR)/%.png: $(RESULT_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(PIN) openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(RESULT_DIR)/picture_$*.log 2>&1 || { tail -20 $(RESULT_DIR)/picture_$*.log; exit 1; }

equivalence: $(RESULT_DIR)/placed.v $(RESULT_DIR)/synth.v
	$(PIN) $(RUN_EQUIVALENCE)

early: $(RESULT_DIR)/placed.def
	$(PIN) signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(RESULT_DIR)/placed.def

# Floorplan and scan targets held by the check
MAX_UTILIZATION  := 70
SCAN_CHAINS      := 16
MAX_CHAIN_SPREAD := 1.25
export MAX_UTILIZATION SCAN_CHAINS MAX_CHAIN_SPREAD

# The check reads the placed DEF in CI, and the final DEF in make signoff.
FLOORPLAN_CHECK_DEF ?= $(RESULT_DIR)/placed.def

# run_check CASE[, DEF]
run_check = env CHECK_DEF=$(or $(2),$(FLOORPLAN_CHECK_DEF)) CHECK_CASE=$(1) \
  openroad -no_init -no_splash -exit checks/floorplan_check.tcl

floorplan-check: $(FLOORPLAN_CHECK_DEF)
	$(PIN) $(call run_check,) > $(RESULT_DIR)/floorplan_check_$(notdir $(basename $(FLOORPLAN_CHECK_DEF))).log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL) |^floorplan check' $(RESULT_DIR)/floorplan_check_$(notdir $(basename $(FLOORPLAN_CHECK_DEF))).log; exit $$status

# The kept bad case must fail the check on the macro, the notch and the bump
# feed points; this target passes only if it does.
floorplan-check-fails: $(RESULT_DIR)/placed.def
	! $(PIN) $(call run_check,tests/cases/bad_floorplan.tcl) > $(RESULT_DIR)/floorplan_check_bad.log 2>&1
	grep -E '^FAIL +(macros|notch|bumps) ' $(RESULT_DIR)/floorplan_check_bad.log
	@test $$(grep -cE '^FAIL +(macros|notch|bumps) ' $(RESULT_DIR)/floorplan_check_bad.log) -eq 3

floorplan-check-routed:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(RESULT_DIR)/final.def

# The kept routed bad case adds a signal wire on M8 inside the notch, and
# must fail the check on both the notch and the routing layers.
floorplan-check-routed-fails: $(RESULT_DIR)/final.def
	! $(PIN) $(call run_check,tests/cases/bad_routed_wire.tcl,$<) > $(RESULT_DIR)/floorplan_check_routed_bad.log 2>&1
	grep -E '^FAIL +(notch|routing_layers) ' $(RESULT_DIR)/floorplan_check_routed_bad.log
	@test $$(grep -cE '^FAIL ' $(RESULT_DIR)/floorplan_check_routed_bad.log) -eq 2

# ----------------------------------------------------------------------------
# Four-state reset simulation and SLVT share
# ----------------------------------------------------------------------------
.PHONY: fourstate fourstate-fails slvt-check slvt-check-fails

FOURSTATE_DIR := $(RESULT_DIR)/fourstate

fourstate:
	$(PIN) tools/fourstate.sh $(FOURSTATE_DIR)

# The kept bad case leaves dfi_rddata_en undriven. This target passes only if
# the simulation fails and reports that output as unknown.
fourstate-fails:
	! $(PIN) tools/fourstate.sh $(FOURSTATE_DIR)_bad tests/cases/fourstate_open_output.sed
	grep -m1 'unknown dfi_rddata_en' $(FOURSTATE_DIR)_bad/fourstate.log

# The netlist of the latest stage that has one is checked.
MAX_SLVT_PERCENT := 28
SLVT_NETLIST      = $(firstword $(wildcard $(RESULT_DIR)/final.v $(RESULT_DIR)/placed.v $(RESULT_DIR)/synth.v) $(RESULT_DIR)/placed.v)

run_slvt = python3 checks/slvt_share.py $(1) --max-percent $(MAX_SLVT_PERCENT) --macros "$(MACROS)"

slvt-check:
	$(call run_slvt,$(SLVT_NETLIST))

slvt-check-fails:
	@mkdir -p $(RESULT_DIR)
	! $(call run_slvt,tests/cases/slvt_heavy.v) > $(RESULT_DIR)/slvt_check_bad.log 2>&1
	grep '^FAIL slvt share' $(RESULT_DIR)/slvt_check_bad.log

check:
	bash checks/ci.sh

# ----------------------------------------------------------------------------
# Programs of the flow and its checks
# ----------------------------------------------------------------------------
# Each program that make signoff runs must be on PATH. One that a Debian
# package provides is installed when missing (tools/prerequisites.sh).
.PHONY: prerequisites prerequisites-fails

prerequisites:
	bash tools/prerequisites.sh

# The bad case asks for a program that no machine has. This target passes
# only if the lookup fails on it and names it.
PREREQUISITES_BAD := hbm_dcc_missing_program

prerequisites-fails:
	@mkdir -p $(RESULT_DIR)
	! bash tools/prerequisites.sh $(PREREQUISITES_BAD) > $(RESULT_DIR)/prerequisites_bad.log 2>&1
	grep -x 'FAIL prerequisites: $(PREREQUISITES_BAD) is not on PATH' $(RESULT_DIR)/prerequisites_bad.log

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Rebuilds the design, where its inputs changed, to the GDS and the hand-off
# views, and runs the sign-off command and every check of the project on it
# (checks/signoff.sh).
# The project's checks run on the CPUs that the sign-off command leaves.
# SIGNOFF_RELEASE=1 runs the sign-off command with its release bars. The
# checks of clocks and rate-switch timing read the command's parasitics.
CHECK_CPUS         ?= $(shell n=$$(nproc); if [ $$n -gt $(THREADS) ]; then echo $(THREADS)-$$((n - 1)); else echo $(CPUS); fi)
SIGNOFF_RELEASE    ?= 0
SIGNOFF_PARASITICS := build/signoff/$(LEVEL)/parasitics

.PHONY: signoff
signoff:
	THREADS=$(THREADS) CPUS=$(CPUS) CHECK_CPUS=$(CHECK_CPUS) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) bash checks/signoff.sh

# ----------------------------------------------------------------------------
# Checks of the routed design and protocol models
# ----------------------------------------------------------------------------
include mk/views.mk
include mk/scan_shift.mk
include mk/clock_check.mk
include mk/netlist_models.mk
include mk/hold_count.mk
include mk/rate_switch.mk
include mk/assertions.mk
include mk/model.mk
include mk/regress.mk
include mk/picture.mk

# ----------------------------------------------------------------------------
# ECO levels
# ----------------------------------------------------------------------------
ifneq ($(ECO),)
include mk/$(ECO).mk
endif
