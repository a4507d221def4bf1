# ---------------------------------------------------------------------------
# model.mk  build and check the Murphi protocol models
# ---------------------------------------------------------------------------

MODEL_SRC     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODELS        := link_messages buffer_pipeline

RUMUR         ?= rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck \
                 --pack-state off
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model
model: $(MODELS:%=model-%)

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%)

# Generate the verifier
$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_BUILD)
	command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# Compile it
$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run it. The verifier exits non-zero on any failed property, and the
# summary line must be present, so a run that stops early never passes.
# A failure prints its message and the rules of its trace.
model-%: $(MODEL_BUILD)/%
	$< > $<.log 2>&1 || \
	  { grep -E -A2 'error trace for|violated' $<.log; \
	    grep -E '^(Startstate|Rule) ' $<.log; exit 1; }
	grep -q 'No error found' $<.log
	grep -A2 'State Space Explored' $<.log | tail -n 1
