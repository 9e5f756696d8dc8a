# Protocol models, reference model and encoding cases

MODEL_BUILD := $(BUILD)/model
MODEL_SPECS := dcc_protocol dcc_meta_pipeline
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
PYTHON ?= python3

# Murphi models: rumur, compile, run
model: $(MODEL_SPECS:%=$(MODEL_BUILD)/%.result)

$(MODEL_BUILD)/%.c: $(ROOT)/model/%.m $(ROOT)/mk/model.mk
	@mkdir -p $(dir $@)
	@echo "model: rumur $<"
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Fail on a checker error, a time-out or a run that ends without its summary.
$(MODEL_BUILD)/%.result: SHELL := /bin/bash
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.bin model-force
	@echo "model: checking $* (limit $(MODEL_SECONDS) s)"
	@rm -f $@
	@set -o pipefail; timeout $(MODEL_SECONDS) $< 2>&1 | tee $(MODEL_BUILD)/$*.log
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "model: $* did not finish clean"; exit 1; }
	@grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log > $@
	@echo "model: $* passed:" $$(cat $@)

# Encoding cases: regenerate and compare with the committed files
cases:
	@mkdir -p $(MODEL_BUILD)/cases
	$(PYTHON) $(ROOT)/tests/cases/gen_cases.py --out $(MODEL_BUILD)/cases
	@status=0; for file in $(MODEL_BUILD)/cases/*; do \
	  name=$$(basename $$file); \
	  if cmp -s $$file $(ROOT)/tests/cases/$$name; then echo "cases: $$name matches"; \
	  else echo "cases: $$name differs from tests/cases/$$name"; status=1; fi; \
	done; \
	for file in $(ROOT)/tests/cases/*.memh; do \
	  [ -f $(MODEL_BUILD)/cases/$$(basename $$file) ] || { echo "cases: $$(basename $$file) is not generated"; status=1; }; \
	done; exit $$status

# Reference model self-test
model-test:
	cd $(ROOT)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider test_dcc_model.py

.PHONY: model cases model-test model-force
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
