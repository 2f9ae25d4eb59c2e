# Protocol models and testbench cases

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(patsubst %/,%,$(dir $(MODEL_DIR)))
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODELS := messages pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
PYTHON ?= python3

.PHONY: model $(MODELS:%=model-%) rumur-tool cases cases-check

model: $(MODELS:%=model-%)
	@echo "model: every model passed"

# Install the checker where it is missing
rumur-tool:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur missing, installing it"; \
	  apt-get install -y rumur >/dev/null 2>&1 \
	    || { apt-get update >/dev/null && apt-get install -y rumur >/dev/null; } \
	    || { echo "model: cannot install rumur"; exit 1; }; }

$(MODELS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | rumur-tool
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODELS:%=$(MODEL_BUILD)/%.bin): $(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run one checker; a time-out, a crash or any error fails the target
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*, log in $(MODEL_BUILD)/$*.log"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E '^\s+cover |^\s+[0-9]+ states, ' $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model: $* timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A2 -E 'error trace for|liveness property' $(MODEL_BUILD)/$*.log | grep -v '^--' | head -6; \
	  echo "model: $* FAILED with exit code $$status"; exit 1; fi; \
	echo "model: $* passed"

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py

cases-check:
	$(PYTHON) $(MODEL_DIR)/rmp_model.py --self-check
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --check
