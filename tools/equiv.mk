# ============================================================================
# equiv.mk  Equivalence of the placed bank netlist with its RTL
# ============================================================================

EQUIV          := eqcheck
EQUIV_REF      := gatesyn ref
EQUIV_WRITE    := laypnr -no_init -no_splash -exit
EQUIV_STAGE    ?= 3_place
EQUIV_WALL     ?= 900
EQUIV_DB        = $(BUILD)/hwb_bank/$(EQUIV_STAGE).odb
EQUIV_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hwb_bank.json"))["files"]))')

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQUIV_DIR       = $(shell mkdir -p $(BUILD)/equiv/hwb_bank/in && cd $(BUILD)/equiv/hwb_bank && pwd -P)

EQUIV_NLDM      = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELLS     = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                    $(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQUIV_MACROS    = $(abspath $(KIT)/lib/fakeram_256x64.lib)
comma          := ,
EQUIV_LIBERTY   = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(EQUIV_CELLS) $(EQUIV_MACROS),'$(lib)')))

.PHONY: equiv-bank

# ----------------------------------------------------------------------------
# Reference, netlist and job
# ----------------------------------------------------------------------------
$(BUILD)/equiv/hwb_bank/in/ref.v: designs/hwb_bank.json $(RTL) $(KIT)/macros.txt
	mkdir -p $(@D)
	$(EQUIV_REF) --top hwb_bank --lib $(EQUIV_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(EQUIV_MACROS) --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(EQUIV_RTL)

$(BUILD)/equiv/hwb_bank/in/net.v: $(EQUIV_DB) tools/equiv_netlist.tcl
	mkdir -p $(@D)
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$@ $(EQUIV_WRITE) tools/equiv_netlist.tcl

$(BUILD)/equiv/hwb_bank/job.yaml: tools/equiv_job.yaml $(KIT)/macros.txt
	mkdir -p $(@D)
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" $< > $@

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 is a proof; 2 (no answer) fails as well.
equiv-bank: $(BUILD)/equiv/hwb_bank/in/ref.v $(BUILD)/equiv/hwb_bank/in/net.v $(BUILD)/equiv/hwb_bank/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -n 3 eqcheck.out; exit $$status
