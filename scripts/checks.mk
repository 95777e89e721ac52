# ============================================================================
# checks.mk  Own sign-off checks beyond the sign-off command
# ============================================================================

BUILD          ?= build
CHECKS         := $(BUILD)/checks
CHECK_CELLS    := $(CHECKS)/cells/asap7_cells.v

# Netlists and chain tables of the stitched levels
CHECK_STAGE    ?= 6_final
BANK_NETLIST   ?= $(BUILD)/hwb_bank/$(CHECK_STAGE).v
TOP_NETLIST    ?= $(BUILD)/hwb_top/$(CHECK_STAGE).v

.PHONY: checks check-scan-bank check-scan-top check-reset-x check-flat-bank check-flat-top

checks: check-scan-bank check-scan-top check-reset-x check-flat-bank check-flat-top

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(CHECK_CELLS): scripts/sim_cells.sh
	scripts/sim_cells.sh $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
check-scan-bank: $(CHECK_CELLS)
	SIMULATE='$(call simulate_gates,$(CHECKS)/scan/hwb_bank/files.f,scan_shift_tb)' \
	scripts/check_scan_shift.sh hwb_bank $(CHECKS)/scan/hwb_bank $(BUILD)/hwb_bank/scan_chains.tsv $(BANK_NETLIST)

# The top links the bank's netlist for each of its four copies.
check-scan-top: $(CHECK_CELLS)
	SIMULATE='$(call simulate_gates,$(CHECKS)/scan/hwb_top/files.f,scan_shift_tb)' \
	scripts/check_scan_shift.sh hwb_top $(CHECKS)/scan/hwb_top $(BUILD)/hwb_top/scan_chains.tsv $(TOP_NETLIST) $(BANK_NETLIST)

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------
check-reset-x:
	SIMULATE='$(call simulate_rtl,$(CHECKS)/reset/files.f,hwb_reset_x_tb)' \
	scripts/check_reset_x.sh $(CHECKS)/reset

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Parasitics per corner from the last sign-off run where it left them, else
# the flow's own extraction of the final layout
flat_spef       = $(firstword $(wildcard $(BUILD)/signoff/$(1)/parasitics/$(2).spef) $(BUILD)/$(1)/$(CHECK_STAGE).spef)

check-flat-bank:
	TIMER='$(FLAT_TIMER)' FLAT_NETLISTS='$(BANK_NETLIST)' \
	FLAT_SPEF_SS=$(call flat_spef,hwb_bank,SS) FLAT_SPEF_FF=$(call flat_spef,hwb_bank,FF) \
	scripts/check_flat_timing.sh hwb_bank $(CHECKS)/flat/hwb_bank

check-flat-top:
	TIMER='$(FLAT_TIMER)' FLAT_NETLISTS='$(TOP_NETLIST) $(BANK_NETLIST)' \
	FLAT_SPEF_SS=$(call flat_spef,hwb_top,SS) FLAT_SPEF_FF=$(call flat_spef,hwb_top,FF) \
	FLAT_BANK_SPEF_SS=$(call flat_spef,hwb_bank,SS) FLAT_BANK_SPEF_FF=$(call flat_spef,hwb_bank,FF) \
	scripts/check_flat_timing.sh hwb_top $(CHECKS)/flat/hwb_top
