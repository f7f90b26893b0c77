# ==============================================================================
# model.mk
# Murphi protocol models of the context partition
# ==============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_NAMES   := messages pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

# ------------------------------------------------------------------------------
# Generate, compile, check
# ------------------------------------------------------------------------------

# The verifier exits non-zero on a failed property or a deadlock. The grep
# also fails the target when the summary line is missing.
$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || (tail -n 40 $(MODEL_BUILD)/$*.log; exit 1)
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log
	touch $@
