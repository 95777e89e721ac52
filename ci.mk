# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

# The Makefile may have taken in the equivalence rules already.
ifeq ($(EQUIV),)
include tools/equiv.mk
endif

BUILD          ?= build
CI_OUT         := $(BUILD)/ci
CI_SIGNOFF     ?= lock,design,bench,mutants,coverage
CI_STEPS       := ci-signoff ci-bank ci-place ci-equiv ci-early-bank ci-early-top ci-floorplan ci-withdrawn

FLOORPLAN_CHECK = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: ci $(CI_STEPS)

# Every step runs, so one failure does not hide the next. The last line
# counts the steps.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sources and bench
# ----------------------------------------------------------------------------
ci-signoff:
	signoff run signoff/hwb_top.toml --only $(CI_SIGNOFF) --out $(CI_OUT)/signoff/hwb_top

# The bank's draw, with the bank's own testbench beside the top-level one
ci-bank:
	signoff run signoff/hwb_bank.toml --only lock,design,coverage,mutants --out $(CI_OUT)/signoff/hwb_bank

# ----------------------------------------------------------------------------
# Bank through global placement, and its proof
# ----------------------------------------------------------------------------
ci-place: $(BUILD)/hwb_bank/3_place.odb

ci-equiv: equiv-bank

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------
ci-early-bank: $(BUILD)/hwb_bank/3_place.odb
	signoff run signoff/hwb_bank.toml --early $(BUILD)/hwb_bank/3_place.def --out $(CI_OUT)/early/hwb_bank

# The top is timed through the bank's views at every corner.
ci-early-top: $(BUILD)/hwb_top/1_synth.v $(foreach corner,ss tt ff,$(BUILD)/hwb_bank/views/hwb_bank_$(corner).lib)
	signoff run signoff/hwb_top.toml --early $(BUILD)/hwb_top/1_synth.v --out $(CI_OUT)/early/hwb_top

# ----------------------------------------------------------------------------
# Floorplan targets and the withdrawn SRAM
# ----------------------------------------------------------------------------
ci-floorplan: $(BUILD)/hwb_bank/3_place.odb $(BUILD)/hwb_bank/1_synth.v
	CHECK_LEVEL=hwb_bank CHECK_SCAN=stitched CHECK_LAYOUT=$(BUILD)/hwb_bank/3_place.def $(FLOORPLAN_CHECK)

ci-withdrawn: $(BUILD)/hwb_bank/1_synth.v $(BUILD)/hwb_top/1_synth.v $(BUILD)/equiv/hwb_bank/in/net.v
	scripts/check_withdrawn.sh $^
