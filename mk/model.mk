# Protocol models, run by hand outside CI

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_BROKEN ?= 0
MODEL_FIX ?= 1
MODEL_NAMES := messages

.PHONY: model
model: $(addprefix model-,$(MODEL_NAMES))

# Each model is copied with its variant constants set, translated to C,
# compiled and run. A run passes only on the checker's own "No error found".
.PHONY: $(addprefix model-,$(MODEL_NAMES))
$(addprefix model-,$(MODEL_NAMES)): model-%: protocol/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  BROKEN: 0;/  BROKEN: $(MODEL_BROKEN);/' \
	    -e 's/^  FIX: 1;/  FIX: $(MODEL_FIX);/' $< > $(MODEL_DIR)/$*.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(CC) -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	    status=$$?; \
	    grep -A 1 'error trace for' $(MODEL_DIR)/$*.log; \
	    grep -A 6 '^Status' $(MODEL_DIR)/$*.log; \
	    test $$status -eq 0 && grep -q 'No error found' $(MODEL_DIR)/$*.log
