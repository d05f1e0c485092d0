# ============================================================================
# model.mk : protocol model check of the request and pipeline models
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_NAMES   := request pipeline
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@bash tools/prerequisites.sh $(RUMUR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering $< --output $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, and a run past the limit is a failure.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 30 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $*: no result line"; exit 1; }
	@grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1
	@echo "model $*: PASS"
	@touch $@
