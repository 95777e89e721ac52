# ============================================================================
# checks.mk  Own sign-off checks beyond the sign-off command
# ============================================================================

BUILD          ?= build
CHECKS         := $(BUILD)/checks
CHECK_CELLS    := $(CHECKS)/cells/asap7_cells.v

# Netlists and chain tables of the stitched levels. The top's last stage is
# its ECO.
CHECK_STAGE    ?= 6_final
TOP_STAGE      ?= 6_eco
BANK_NETLIST   ?= $(BUILD)/hwb_bank/$(CHECK_STAGE).v
TOP_NETLIST    ?= $(BUILD)/hwb_top/$(TOP_STAGE).v

.PHONY: checks check-scan-bank check-scan-top check-reset-x check-flat-bank check-flat-top
.PHONY: check-sram-gaps

checks: check-scan-bank check-scan-top check-reset-x check-flat-bank check-flat-top check-sram-gaps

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
# Parasitics per corner from the last sign-off run, unless it is older than
# the netlist, else the flow's own extraction of the final layout
flat_spef       = '$(BUILD)/signoff/$(1)/parasitics/$(2).spef $(BUILD)/$(1)/$(if $(filter hwb_top,$(1)),$(TOP_STAGE),$(CHECK_STAGE)).spef'

check-flat-bank:
	TIMER='$(FLAT_TIMER)' FLAT_NETLISTS='$(BANK_NETLIST)' \
	FLAT_SPEF_SS=$(call flat_spef,hwb_bank,SS) FLAT_SPEF_FF=$(call flat_spef,hwb_bank,FF) \
	scripts/check_flat_timing.sh hwb_bank $(CHECKS)/flat/hwb_bank

check-flat-top:
	TIMER='$(FLAT_TIMER)' FLAT_NETLISTS='$(TOP_NETLIST) $(BANK_NETLIST)' \
	FLAT_SPEF_SS=$(call flat_spef,hwb_top,SS) FLAT_SPEF_FF=$(call flat_spef,hwb_top,FF) \
	FLAT_BANK_SPEF_SS=$(call flat_spef,hwb_bank,SS) FLAT_BANK_SPEF_FF=$(call flat_spef,hwb_bank,FF) \
	scripts/check_flat_timing.sh hwb_top $(CHECKS)/flat/hwb_top

# ----------------------------------------------------------------------------
# M4.S.2 markers of the SRAM abstracts at the top
# ----------------------------------------------------------------------------
# The bank's GDS carries the SRAM pins as metal, and the top's DRC finds the
# abstract's 24 nm gaps between signal pins and supply stripes in it. Every
# M4.S.2 marker of the top's last sign-off run must lie in such a gap.
GAP_MARKERS    ?= $(BUILD)/signoff/hwb_top/drc/violations.txt
GAP_TOP_DEF    ?= $(BUILD)/hwb_top/$(TOP_STAGE).def
GAP_BANK_DEF   ?= $(BUILD)/hwb_bank/$(CHECK_STAGE).def
GAP_SRAM_LEF   ?= $(BUILD)/kit/lef/fakeram_256x64.lef

check-sram-gaps:
	scripts/check_sram_gaps.py $(GAP_MARKERS) $(GAP_TOP_DEF) $(GAP_BANK_DEF) $(GAP_SRAM_LEF)

# ----------------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------------
# Every check must fail, and say why, on a chain table with one bank chain a
# register too long, on the table's RTL with the tag gate's reset taken out
# of its enable, and on the bank's functional constraints with a 950 ps
# clock, and on the top's DRC markers with one M4.S.2 marker moved 0.144 um
# north, off the track of its supply stripe. A bad copy that equals its
# source means the source moved on.
BAD            := $(CHECKS)/bad

.PHONY: checks-bad checks-bad-sram-gaps

checks-bad-sram-gaps:
	mkdir -p $(BAD)
	awk '$$1 == "M4.S.2" && !moved { $$3 = sprintf("%.3f", $$3 + 0.144); $$5 = sprintf("%.3f", $$5 + 0.144); moved = 1 } { print }' \
	  $(GAP_MARKERS) > $(BAD)/violations_moved.txt
	! cmp -s $(GAP_MARKERS) $(BAD)/violations_moved.txt
	! scripts/check_sram_gaps.py $(BAD)/violations_moved.txt $(GAP_TOP_DEF) $(GAP_BANK_DEF) $(GAP_SRAM_LEF) \
	  > $(BAD)/sram_gaps.out
	grep '^SRAM GAPS FAIL: line ' $(BAD)/sram_gaps.out
	grep '^SRAM GAPS FAIL hwb_top: .* 1 outside' $(BAD)/sram_gaps.out

checks-bad: $(CHECK_CELLS) checks-bad-sram-gaps
	mkdir -p $(BAD)
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 3 { $$3 = $$3 + 1 } { print }' \
	  $(BUILD)/hwb_bank/scan_chains.tsv > $(BAD)/scan_chains_long.tsv
	! cmp -s $(BUILD)/hwb_bank/scan_chains.tsv $(BAD)/scan_chains_long.tsv
	SIMULATE='$(call simulate_gates,$(BAD)/scan/files.f,scan_shift_tb)' \
	scripts/check_scan_shift.sh hwb_bank $(BAD)/scan $(BAD)/scan_chains_long.tsv $(BANK_NETLIST) \
	  > $(BAD)/scan.out || true
	grep 'SCAN FAIL: chain 1:' $(BAD)/scan.out
	grep '^SCAN SHIFT FAIL' $(BAD)/scan.out
	sed '/g_tag/,/gated_clk/ s/((alloc_fire & alloc_select\[e\]) | ~core_rst_n)/(alloc_fire \& alloc_select[e])/' \
	  rtl/hwb_hazard_table.sv > $(BAD)/hwb_hazard_table.sv
	! cmp -s rtl/hwb_hazard_table.sv $(BAD)/hwb_hazard_table.sv
	SIMULATE='$(call simulate_rtl,$(BAD)/reset/files.f,hwb_reset_x_tb)' \
	scripts/check_reset_x.sh $(BAD)/reset $(BAD)/hwb_hazard_table.sv > $(BAD)/reset.out || true
	grep 'u_table.tag is unknown' $(BAD)/reset.out
	grep '^RESET X FAIL hwb_top' $(BAD)/reset.out
	sed 's/-period 1111/-period 950/' constraints/hwb_bank.func.sdc > $(BAD)/hwb_bank.func.sdc
	! cmp -s constraints/hwb_bank.func.sdc $(BAD)/hwb_bank.func.sdc
	TIMER='$(FLAT_TIMER)' FLAT_NETLISTS='$(BANK_NETLIST)' FLAT_SDC_func=$(BAD)/hwb_bank.func.sdc \
	FLAT_SPEF_SS=$(call flat_spef,hwb_bank,SS) FLAT_SPEF_FF=$(call flat_spef,hwb_bank,FF) \
	scripts/check_flat_timing.sh hwb_bank $(BAD)/flat > $(BAD)/flat.out || true
	grep 'func  SS  FAIL  setup' $(BAD)/flat.out
	grep '^FLAT TIMING FAIL hwb_bank' $(BAD)/flat.out
	@echo "CHECKS BAD PASS: each check failed on its bad input"
