# Protocol model checks

MODEL_BUILD := build/model
MODEL_NAMES := completion hit_pipeline
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

.PHONY: model
.SECONDARY:

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass)

# Generate the verifier source
$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# Compile the verifier
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run it; a timeout or an error fails the target
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "checking $*"
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1
	touch $@
