# Reference model tests and the Murphi protocol models
MODEL_BUILD := build/model
MODEL_PYTHON ?= /usr/bin/python3
MODEL_THREADS ?= 2
MURPHI_MODELS := protocol tracker_pipeline

.PHONY: test-model model $(addprefix model-,$(MURPHI_MODELS))

test-model:
	$(MODEL_PYTHON) -m pytest -q tests/test_model.py

model: $(addprefix model-,$(MURPHI_MODELS))

# each checker stops at the first failing property and prints its trace
$(MODEL_BUILD)/%.c: models/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(addprefix model-,$(MURPHI_MODELS)): model-%: $(MODEL_BUILD)/%
	$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; grep -v 'states explored in\|further liveness' $(MODEL_BUILD)/$*.log | tail -4; exit $$status
