# ============================================================================
# tools.mk : command lines of synthesis, layout and equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Synthesis stops, as layout does, on anything that it would drop or guess,
# a constraint that matches nothing among them. Allowed on purpose:
#   GUESS-109  assertions of the RTL are not built into gates
#   GUESS-211  a port without a delay; in the functional modes that is
#              scan_clk, and the layout stages hold every other port to one
SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_ALLOW        := GUESS-109,GUESS-211
RUN_SYNTHESIS       = gatesyn --run-record $(RESULT_DIR)/synth.json --no-guess --allow $(SYNTH_ALLOW) tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Every stage runs under the tool's run record, which stops on anything that
# is dropped or guessed (a constraint that matches nothing among them) and
# ends non-zero unless the stage's checks pass. The allowed messages are
# accepted on purpose:
#   STA-1140  the macros' single typical view is read for both corners
#   STA-1122  the kit's fast SIMPLE library lacks some arcs of the slow one
#   STA-1556  commands without a scene report the first of several
LAYOUT_TOOL_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT_ALLOW        := STA-1140,STA-1122,STA-1556
# The stages after the clock tree read the constraints a second time, so that
# port budgets count from the tree's mean arrival. An output delay that this
# second reading ousts is set again by the same file:
#   STA-9738  an output delay given without -add_delay replaces another clock's
TREE_ALLOW          := $(LAYOUT_ALLOW),STA-9738
# The technology LEF's minimum and maximum density rules on M5 and the pad
# layer are held by no routing step; the flow adds no metal fill, and the
# sign-off decks judge density:
#   DRT-9890  no step holds MINIMUMDENSITY or MAXIMUMDENSITY
# The kit's technology LEF has no antenna rules, so the antenna check runs
# but has nothing to hold the nets to, and it is not counted as a check:
#   ANT-9700  the LEF has no antenna rule
ROUTE_ALLOW         := $(TREE_ALLOW),DRT-9890,ANT-9700
stage_allow          = $(if $(filter route eco final,$(1)),$(ROUTE_ALLOW),$(if $(filter cts,$(1)),$(TREE_ALLOW),$(LAYOUT_ALLOW)))
FLOORPLAN_CHECKS    := power_grid
PLACE_CHECKS        := placement power_grid clocked timed
CTS_CHECKS          := placement power_grid clocked timed
ROUTE_CHECKS        := placement power_grid clocked timed routed
FINAL_CHECKS        := placement power_grid clocked timed routed route_violations
ECO_CHECKS          := $(FINAL_CHECKS)

# run_layout STAGE CHECKS
run_layout = env STAGE_SCRIPT=flow/$(1).tcl STAGE_CHECKS="$(2)" \
  laypnr -threads $(THREADS) --run-record $(RESULT_DIR)/$(1).json --no-guess --allow $(call stage_allow,$(1)) \
  -exit tools/layout_stage.tcl

# ----------------------------------------------------------------------------
# Seed regression
# ----------------------------------------------------------------------------
# tools/regress.sh runs the bench in the four-state simulator and in
# Verilator; the first is the one the bad case runs in.
REGRESS_SIMULATORS ?= poppy verilator

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_TOOL_VERSION := $(shell eqcheck --version 2>/dev/null)
RUN_EQUIVALENCE     = tools/equivalence.sh

# ============================================================================
# Hand-off views
# ============================================================================
# The views are read off the finished database, one session for the
# abstract, netlist, parasitics and constraints and one for each timing model.
# They change no cell or wire, so no check is named. Allowed on purpose:
#   LPN-0006  a timing model leaves out exceptions with -through or -to; here
#             they bound crossings between clocks inside the block, and
#             without them the model can only be tighter
VIEWS_ALLOW := LPN-0006

# run_views SCRIPT RECORD
run_views = env STAGE_SCRIPT=$(1) STAGE_CHECKS= \
  laypnr -threads $(THREADS) --run-record $(2) --no-guess --allow $(VIEWS_ALLOW) \
  -exit tools/layout_stage.tcl
