# ============================================================================
# eco1.mk : ECO 1 of release 1.2 on release 1.1's layout
# ============================================================================

ECO_SOURCE_DIR := eco/eco1

include mk/spare_check.mk
include mk/base_digests.mk

# ----------------------------------------------------------------------------
# ECO settings
# ----------------------------------------------------------------------------
# ECO_FORM names the gate change (b: raw leg from the corrected registers).
# ECO_STOP=placement ends the session after the placement checkpoint, to
# time a form at placement.
ECO_FORM    ?= b
ECO_STOP    ?=

# ----------------------------------------------------------------------------
# Spare cell settings
# ----------------------------------------------------------------------------
# Each group holds one cell of every role and its own tie cell. SPARE_SPREAD
# (um) is kept out of the reach (SPARE_DISTANCE, mk/spare_check.mk) for the
# group's own width.
SPARE_CELLS    ?= 1
SPARE_SPREAD   ?= 3
SPARE_TIE_CELL ?= TIELOx1_ASAP7_75t_R
SPARE_MIX      ?= flop:DFFHQNx1_ASAP7_75t_R select:AO22x1_ASAP7_75t_R inv:INVx1_ASAP7_75t_R \
                  nand:NAND2x1_ASAP7_75t_R nor:NOR2x1_ASAP7_75t_R buf:BUFx2_ASAP7_75t_R

SPARE_NAMES    := SPARE_CELLS SPARE_DISTANCE SPARE_SPREAD SPARE_TIE_CELL SPARE_MIX
SPARE_SETTINGS := $(foreach name,$(SPARE_NAMES),$(name)=$($(name)))

export BASE_DIR ECO_FORM ECO_STOP $(SPARE_NAMES)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Copies of rtl/ and tb/ with both patches applied exactly (no fuzz), named
# in the level's own design file. The rate-switch bench calls the reference
# model of the testbench, so a copy of it takes the third patch, and the
# rate-switch targets of this level run that copy.
SOURCE_DIR     := $(RESULT_DIR)/src
SOURCE_FILES   := $(wildcard rtl/* tb/* checks/rate_switch/*)
SOURCE_COPIES  := $(addprefix $(SOURCE_DIR)/,$(SOURCE_FILES))
SOURCE_PATCHES := $(ECO_SOURCE_DIR)/rtl.patch $(ECO_SOURCE_DIR)/tb.patch $(ECO_SOURCE_DIR)/rate_switch.patch

export RATE_SWITCH_BENCH_DIR := $(SOURCE_DIR)/checks/rate_switch

apply_patch = patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(SOURCE_DIR) -i $(CURDIR)/$(1)

$(eval $(call stamp,sources,$(SOURCE_FILES) $(SOURCE_PATCHES),))

$(SOURCE_COPIES) &: $(RESULT_DIR)/sources.sha256
	@rm -rf $(SOURCE_DIR)
	@mkdir -p $(SOURCE_DIR)
	cp -r rtl tb $(SOURCE_DIR)/
	@mkdir -p $(SOURCE_DIR)/checks
	cp -r checks/rate_switch $(SOURCE_DIR)/checks/
	$(foreach patch,$(SOURCE_PATCHES),$(call apply_patch,$(patch)) || { rm -rf $(SOURCE_DIR); exit 1; };)

.PHONY: sources
sources: $(SOURCE_COPIES)

# The simulations of the RTL and netlist take the patched RTL and bench.
fourstate fourstate-fails rate-switch rate-switch-fails rate-switch-netlist rate-switch-timed-slow \
  rate-switch-timed-fast rate-switch-timed-fails assertions-fail regress regress-fails: $(SOURCE_COPIES)

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# Release 1.1 is rebuilt by its own flow, and its digests are checked before
# the record that the session's stamp reads is written. No other target
# builds it, so that a check of this level never starts its layout.
BASE_RECORD := $(RESULT_DIR)/base.sha256

.PHONY: base
base:
	$(MAKE) --no-print-directory final LEVEL=$(DESIGN) THREADS=$(BASE_THREADS)
	@mkdir -p $(RESULT_DIR)
	@rm -f $(BASE_RECORD)
	$(call check_base_digests,$(BASE_DIR))
	@$(base_digest_lines) > $(BASE_RECORD)

$(BASE_RECORD):
	@echo "$@ is missing: make base LEVEL=$(LEVEL) builds release 1.1 and checks its digests"
	@exit 1

# ----------------------------------------------------------------------------
# ECO session
# ----------------------------------------------------------------------------
# One session edits release 1.1's final database, places, repairs, routes
# and fills, and writes a placed checkpoint and the final views.
ECO1_INPUTS   := $(BASE_RECORD) $(SDC_FILES) $(LAYOUT_SCRIPTS) tools/eco.mk flow/eco1.tcl flow/eco1_gates.tcl \
                 flow/eco1_spares.tcl flow/scan.tcl flow/reports.tcl
ECO1_SETTINGS := $(MODES) $(ECO_FORM) $(ECO_STOP) $(SPARE_SETTINGS) $(CTS_TRUNK_LAYERS) $(SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
                 $(HOLD_CELLS) $(ROUTE_TIME_LIMIT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FILL_CELLS) $(MACRO_HALO) \
                 $(THREADS) $(DONT_USE_CELLS) $(CLOCK_ONLY_CELLS) $(LAYOUT_TOOL_VERSION)

$(eval $(call stamp,eco1,$(ECO1_INPUTS),$(ECO1_SETTINGS)))

ECO1_OUTPUTS := $(addprefix $(RESULT_DIR)/,final.odb final.def final.v placed.odb placed.def)

# Only the final target runs the session (ECO_LAYOUT=1). Elsewhere the
# session's files are taken as they stand, so that no check starts it.
ifeq ($(ECO_LAYOUT),1)
$(ECO1_OUTPUTS) &: $(RESULT_DIR)/eco1.sha256
	@$(if $(filter 1,$(SPARE_CELLS)),$(foreach name,$(SPARE_NAMES),test -n "$($(name))" || { echo "eco1: $(name) is not set"; exit 1; };))
	@rm -f $(ECO1_OUTPUTS)
	$(PIN) $(call run_eco_layout,eco1) > $(RESULT_DIR)/eco1.log 2>&1 \
	  || { tail -40 $(RESULT_DIR)/eco1.log; exit 1; }
	@grep -E '^(eco1:|worst slack|tns|Design area)' $(RESULT_DIR)/eco1.log
else
$(ECO1_OUTPUTS):
	@echo "$@ is missing: make final LEVEL=$(LEVEL) runs the ECO session"
	@exit 1
endif

# With ECO_STOP=placement the session ends at its placed checkpoint.
.PHONY: final
final: base
	$(MAKE) --no-print-directory $(RESULT_DIR)/$(if $(ECO_STOP),placed.odb,final.gds) ECO_LAYOUT=1

# ----------------------------------------------------------------------------
# Checks of this level
# ----------------------------------------------------------------------------
# The scan chains are stitched again in the session, which logs them.
SCAN_STITCH_LOG := $(RESULT_DIR)/eco1.log

# ----------------------------------------------------------------------------
# Frozen's exceptions
# ----------------------------------------------------------------------------
# The cells that the session removes are listed by name for the sign-off's
# comparison with release 1.1. The list is committed, and written again from
# the session's log after a change of the gate change.
.PHONY: frozen-except
frozen-except: $(RESULT_DIR)/eco1.log
	python3 signoff/frozen_except.py $< > signoff/$(LEVEL).frozen.toml
