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
# Each run is a model with some of its switches changed. A run named in FAULTS
# takes a fix out and must fail with the message given for it.

RUNS   := messages_lookup messages_flush pipeline_lookup pipeline_flush
FAULTS := $(basename $(notdir $(wildcard faults/*.sed)))

messages_lookup_MODEL := hwb_messages.m
messages_lookup_SED   := -e 's/^  POWER_FAIL *: true;/  POWER_FAIL : false;/'

messages_flush_MODEL  := hwb_messages.m
messages_flush_SED    := -e 's/^  LOOKUPS *: true;/  LOOKUPS    : false;/'

pipeline_lookup_MODEL := hwb_pipeline.m
pipeline_lookup_SED   := -e 's/^  POWER_FAIL *: true;/  POWER_FAIL : false;/'

pipeline_flush_MODEL  := hwb_pipeline.m
pipeline_flush_SED    := -e 's/^  LOOKUPS *: true;/  LOOKUPS    : false;/'

.PHONY: all check faults clean

all: check

check: $(RUNS:%=$(BUILD)/%.pass)

faults: $(FAULTS:%=$(BUILD)/fault_%.seen)

# ============================================================================
# Model runs
# ============================================================================
$(BUILD)/%.m: $$($$*_MODEL) Makefile | $(BUILD)
	sed $($*_SED) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $@ $<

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
	sed -f $< $$(sed -n 's/^# model: *//p' $<) > $@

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

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.bin
