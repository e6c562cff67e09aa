# ============================================================================
# model.mk
# Builds and runs the Murphi protocol models
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES   := messages pipeline

RUMUR         ?= rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, and its summary must say so too.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*: checking"
	@start=$$(date +%s); \
	if ! $< > $(MODEL_BUILD)/$*.log 2>&1; then \
		sed -n '/error trace/,$$p' $(MODEL_BUILD)/$*.log | head -n 200; \
		echo "model $*: FAILED, see $(MODEL_BUILD)/$*.log"; \
		exit 1; \
	fi; \
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $*: no verdict"; exit 1; }; \
	echo "model $*: $$(grep -oE '[0-9]+ states' $(MODEL_BUILD)/$*.log | tail -n 1), $$(( $$(date +%s) - start )) s"
