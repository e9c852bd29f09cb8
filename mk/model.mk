# Protocol models, run by hand outside CI

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_BROKEN ?= 0
MODEL_FIX ?= 3

# name, source, start and deadlock mode of each run
MODEL_RUNS := messages:messages:0:stuck pipeline:pipeline:0:stuttering pipeline-stale:pipeline:1:off

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),model-$(word 1,$(subst :, ,$(run))))

# Each run copies its model with the variant constants set, translates it
# to C, compiles and runs it. It passes only on the checker's "No error found".
define model_run
.PHONY: model-$(1)
model-$(1): protocol/$(2).m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  BROKEN: 0;/  BROKEN: $(MODEL_BROKEN);/' \
	    -e 's/^  FIX: 3;/  FIX: $(MODEL_FIX);/' \
	    -e 's/^  START: 0;/  START: $(3);/' $$< > $(MODEL_DIR)/$(1).m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(4) \
	    --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(CC) -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	    status=$$$$?; \
	    grep -A 2 'error trace for\|violated' $(MODEL_DIR)/$(1).log; \
	    grep -A 6 '^Status' $(MODEL_DIR)/$(1).log; \
	    test $$$$status -eq 0 && grep -q 'No error found' $(MODEL_DIR)/$(1).log
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),$(word 4,$(subst :, ,$(run))))))
