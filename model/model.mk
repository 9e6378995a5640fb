# Murphi models of the slot protocol and of the edge-unit pipeline

# keep the including Makefile's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

.PHONY: model model-rumur

model-rumur:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

# messages: rumur's own deadlock check, every state must have a move
$(MODEL_BUILD)/messages.c: model/murphi/messages.m | model-rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# pipeline: the clock always ticks, so the model checks deadlock itself
$(MODEL_BUILD)/pipeline.c: model/murphi/pipeline.m | model-rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/messages: $(MODEL_BUILD)/messages.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/pipeline: $(MODEL_BUILD)/pipeline.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a verifier that finds an error, stops early or runs out of time fails
model: $(MODEL_BUILD)/messages $(MODEL_BUILD)/pipeline
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/messages > $(MODEL_BUILD)/messages.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/messages.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/messages.log
	tail -n 3 $(MODEL_BUILD)/messages.log
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/pipeline > $(MODEL_BUILD)/pipeline.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/pipeline.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/pipeline.log
	tail -n 3 $(MODEL_BUILD)/pipeline.log

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
