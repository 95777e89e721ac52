# ============================================================================
# signoff.mk  Full rebuild, sign-off of both levels and own checks
# ============================================================================

SIGNOFF_STEPS := signoff-build signoff-bank signoff-top signoff-checks \
                 signoff-floorplan signoff-withdrawn

.PHONY: signoff $(SIGNOFF_STEPS)

# Every step runs, so that one miss does not hide the next. The bank is signed
# off before the top, whose levels check reads the bank's verdict.
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "signoff: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Layouts and views
# ----------------------------------------------------------------------------
signoff-build: views-bank views-top final-bank eco-top

# ----------------------------------------------------------------------------
# Sign-off command, one level at a time
# ----------------------------------------------------------------------------
signoff-bank: signoff-build
	signoff run signoff/hwb_bank.toml

signoff-top: signoff-build
	signoff run signoff/hwb_top.toml

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
signoff-checks: signoff-build
	$(MAKE) --no-print-directory checks

signoff-floorplan: signoff-build
	CHECK_LEVEL=hwb_bank CHECK_SCAN=stitched CHECK_LAYOUT=$(BUILD)/hwb_bank/6_final.def $(FLOORPLAN_CHECK)
	CHECK_LEVEL=hwb_top CHECK_SCAN=stitched CHECK_LAYOUT=$(BUILD)/hwb_top/6_eco.def $(FLOORPLAN_CHECK)

signoff-withdrawn: signoff-build
	scripts/check_withdrawn.sh $(BUILD)/hwb_bank/1_synth.v $(BUILD)/hwb_top/1_synth.v \
	  $(BUILD)/hwb_bank/6_final.v $(BUILD)/hwb_top/6_eco.v
