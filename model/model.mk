MODEL_BUILD ?= build/model
MODEL_THREADS ?= $(or $(THREADS),4)
MODEL_TIMEOUT ?= 300
MODELS := merge scoreboard

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that errs, stops or runs out of time leaves no pass file.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v explored $(MODEL_BUILD)/$*.log | tail -n 30; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1 | tee $@
