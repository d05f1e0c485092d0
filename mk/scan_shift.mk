# ============================================================================
# scan_shift.mk : scan shift simulation of a netlist
# ============================================================================
.PHONY: scan-shift scan-shift-fails

NETLIST          ?= $(RESULT_DIR)/final.v
SCAN_STITCH_LOG  ?= $(RESULT_DIR)/cts.log
SCAN_SHIFT_DIR   := $(RESULT_DIR)/scan_shift
SCAN_SHIFT_CASE  := tests/cases/scan_shift_cut_chain.sed
SCAN_CUT_FLOP    := u_scheduler\.wb_entry\[1\]\[0\]

# The netlist is taken as it stands, so that a check never starts a layout run.
scan-shift:
	$(PIN) tools/scan_shift.sh $(SCAN_SHIFT_DIR)/good $(NETLIST) $(SCAN_STITCH_LOG)

# The kept bad case cuts the scan input of one flop. This target passes only
# if the check fails, the trace names that flop, and the simulation fails on
# its chain alone.
scan-shift-fails:
	! $(PIN) tools/scan_shift.sh $(SCAN_SHIFT_DIR)/bad $(NETLIST) $(SCAN_STITCH_LOG) $(SCAN_SHIFT_CASE)
	@chain=$$(sed -nE 's/^trace FAIL  chain +([0-9]+)  .* reached from $(SCAN_CUT_FLOP).*/\1/p' \
	  $(SCAN_SHIFT_DIR)/bad/trace.log); \
	test -n "$$chain" || { echo "scan-shift-fails: the trace does not name the cut flop"; exit 1; }; \
	grep -E "^FAIL  chain +$$chain " $(SCAN_SHIFT_DIR)/bad/scan_shift.log || \
	  { echo "scan-shift-fails: chain $$chain did not fail in simulation"; exit 1; }; \
	test $$(grep -c '^FAIL  chain' $(SCAN_SHIFT_DIR)/bad/scan_shift.log) -eq 1 || \
	  { echo "scan-shift-fails: more than one chain failed"; exit 1; }
