# ============================================================================
# Makefile  Build and run the Murphi protocol models
# ============================================================================

BUILD   ?= ../build/models
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 4
LIMIT   ?= 300

# ============================================================================
# Runs
# ============================================================================
# Each run is a model with some of its switches changed by sed. A run that
# would pass five minutes is cut down: the message model is searched to a
# bounded depth without liveness, and the pipeline model is split into runs
# that leave out some stimulus. Only the smallest pipeline run checks liveness,
# because Rumur's liveness proof of the others runs past the limit.

RUNS   := messages pipeline_lookup pipeline_flush pipeline_live
FAULTS := $(basename $(notdir $(wildcard faults/*.sed)))
DEPTH  := 35

NO_LIVENESS := -e '/^liveness/,$$d'
NO_POWER    := -e 's/^  POWER_FAIL *: true;/  POWER_FAIL : false;/'
NO_LOOKUP   := -e 's/^  LOOKUPS *: true;/  LOOKUPS    : false;/'
NO_EARLY    := -e 's/^  EARLY_END *: true;/  EARLY_END  : false;/'
NO_BAD_CRC  := -e 's/^  BAD_CRC *: true;/  BAD_CRC    : false;/'

messages_MODEL        := hwb_messages.m
messages_SED          := $(NO_LIVENESS)
messages_FLAGS        := --bound $(DEPTH)

pipeline_lookup_MODEL := hwb_pipeline.m
pipeline_lookup_SED   := $(NO_LIVENESS) $(NO_POWER) $(NO_EARLY) $(NO_BAD_CRC)

pipeline_flush_MODEL  := hwb_pipeline.m
pipeline_flush_SED    := $(NO_LIVENESS) $(NO_LOOKUP)

pipeline_live_MODEL   := hwb_pipeline.m
pipeline_live_SED     := $(NO_POWER) $(NO_LOOKUP) $(NO_EARLY)

.PHONY: all check faults clean
.SECONDEXPANSION:

all: check

check: $(RUNS:%=$(BUILD)/%.pass)

faults: $(FAULTS:%=$(BUILD)/fault_%.seen)

# ============================================================================
# Model runs
# ============================================================================
$(BUILD)/%.m: $$($$*_MODEL) Makefile | $(BUILD)
	sed $($*_SED) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off $($*_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "run $* (limit $(LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" >> $(BUILD)/$*.log; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "FAIL $*: past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "error trace for" $(BUILD)/$*.log | tail -1; \
	  echo "FAIL $*: see $(BUILD)/$*.log"; exit 1; fi; \
	echo "PASS $*"; touch $@

# ============================================================================
# Fault runs
# ============================================================================
# A fault file holds the sed edits that take one fix out, and its first line
# the error message that the run must stop on.

$(BUILD)/fault_%.m: faults/%.sed hwb_messages.m hwb_pipeline.m | $(BUILD)
	sed -f $< $(NO_LIVENESS) $$(sed -n 's/^# model: *//p' $<) > $@

$(BUILD)/fault_%.c: $(BUILD)/fault_%.m
	bound=$$(grep -q "^-- hwb_messages.m" $< && echo "--bound $(DEPTH)"); \
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off $$bound --output $@ $<

$(BUILD)/fault_%.seen: $(BUILD)/fault_%.bin
	@expect=$$(sed -n 's/^# expect: *//p' faults/$*.sed); \
	timeout $(LIMIT) $< > $(BUILD)/fault_$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qF "$$expect" $(BUILD)/fault_$*.log; then \
	  echo "SEEN $*: $$expect"; touch $@; \
	else \
	  echo "FAIL $*: did not stop on \"$$expect\""; exit 1; fi

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.bin
