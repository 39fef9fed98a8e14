# ORDERING MODELS
MODEL_DIR := $(BUILD)/murphi
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := messages pipeline

RUMUR_FLAGS_messages := --deadlock-detection stuck
RUMUR_FLAGS_pipeline := --deadlock-detection stuttering --pack-state off --set-capacity 1073741824

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

$(MODELS:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: murphi/%.m mk/model.mk
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --colour off $(RUMUR_FLAGS_$*) --output $@ $<

$(MODELS:%=$(MODEL_DIR)/%.verifier): $(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier that runs past the limit fails, like one that finds an error.
$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	@echo "model $*: log in $(MODEL_DIR)/$*.log"
	@timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -v 'states explored in' $(MODEL_DIR)/$*.log | grep -A1 'error trace for'; \
	sed -n '/^Status:/,$$p' $(MODEL_DIR)/$*.log; \
	if [ $$status -ne 0 ]; then echo "model $*: FAIL (exit $$status)"; exit 1; fi; \
	echo "model $*: PASS"
