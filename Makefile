# ============================================================================
# Makefile  Synthesis and layout of the bank and the top
# ============================================================================

include tools/tools.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Stage files reached through pattern rules (a picture's DEF, a GDS's
# database) are never removed as intermediates.
.SECONDARY:

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
BUILD          := build
KIT            := $(BUILD)/kit
RTL            := $(sort $(wildcard rtl/*.sv))
BANK_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hwb_bank.json"))["files"]))')
LEVELS         := hwb_bank hwb_top

# Views of the bank that the top reads, from its final database
BANK_VIEWS_FROM ?= 6_final
BANK_VIEWS      := $(BUILD)/hwb_bank/views

# Hand-off views: LEF, Liberty at three corners (each in a session of its
# own), SDC for each mode, netlist, GDS and the parasitics of each corner.
# The kit has one set of extraction rules, so the three SPEF files carry the
# same parasitics.
VIEW_STAGE     ?= 6_eco
VIEW_CORNERS   := ss tt ff
VIEW_MODES     := func shift

handoff         = $(addprefix $(BUILD)/$(1)/views/,$(1).lef $(1).v $(1).gds \
                    $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                    $(foreach mode,$(VIEW_MODES),$(1).$(mode).sdc))

export PLATFORM_DIR
export KIT_DIR := $(abspath $(KIT))
export TMPDIR  := /tmp

# Functional constraints of a level. Until they are committed, a level reads
# a local file in its build folder.
func_sdc        = $(firstword $(wildcard constraints/$(1).func.sdc) $(BUILD)/$(1)/local.func.sdc)

# Further make includes of the tools, such as the equivalence proof, and
# the landing checks
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
include $(wildcard ci.mk)
include scripts/checks.mk
include signoff.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so a stage is redone on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all kit model clean
.PHONY: synth-bank floorplan-bank place-bank cts-bank route-bank final-bank eco-bank views-bank
.PHONY: synth-top floorplan-top place-top cts-top route-top final-top eco-top views-top

all: views-top

kit:            $(KIT)/macros.txt
synth-bank:     $(BUILD)/hwb_bank/1_synth.v
floorplan-bank: $(BUILD)/hwb_bank/2_floorplan.odb
place-bank:     $(BUILD)/hwb_bank/3_place.odb
cts-bank:       $(BUILD)/hwb_bank/4_cts.odb
route-bank:     $(BUILD)/hwb_bank/5_route.odb
final-bank:     $(BUILD)/hwb_bank/6_final.gds
eco-bank:       $(BUILD)/hwb_bank/6_eco.gds
views-bank:     $(call handoff,hwb_bank)
synth-top:      $(BUILD)/hwb_top/1_synth.v
floorplan-top:  $(BUILD)/hwb_top/2_floorplan.odb
place-top:      $(BUILD)/hwb_top/3_place.odb
cts-top:        $(BUILD)/hwb_top/4_cts.odb
route-top:      $(BUILD)/hwb_top/5_route.odb
final-top:      $(BUILD)/hwb_top/6_final.gds
eco-top:        $(BUILD)/hwb_top/6_eco.gds
views-top:      $(call handoff,hwb_top)

model:
	$(MAKE) -C models

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(KIT)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
$(KIT)/kit.sum: FORCE flow/lib/kit.tcl $(wildcard $(PLATFORM_DIR)/lef/fake*.lef $(PLATFORM_DIR)/lib/NLDM/fake*.lib)
	$(stamp)

$(KIT)/macros.txt: $(KIT)/kit.sum
	$(TCLSH) flow/lib/kit.tcl $(PLATFORM_DIR) $(KIT)

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------
# A stage's GDS is its routed DEF with the layouts of the cells and blocks.
# The kit's SRAM and register file shapes ship without a layout. Their LEFs
# are listed by the shell when the merge runs, because make has read the
# kit folder before the build made them.
GDS_MERGE      := klayout -zz -r flow/lib/gds.py
GDS_TECH       := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  `ls $(abspath $(KIT))/lef/*.lef`
GDS_CELLS       = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY      := fake(ram|regfile)_.*

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# Scripts beyond the stage's own that the clock stage reads
CLOCK_LIBS_hwb_bank :=
CLOCK_LIBS_hwb_top  := flow/lib/geometry.tcl flow/lib/clock.tcl

# $(1) level, $(2) views of hardened blocks that it reads
define level_rules

$(BUILD)/$(1)/1_synth.sum: FORCE $(if $(filter hwb_bank,$(1)),$(BANK_RTL),$(RTL)) $(SYNTH_SCRIPT) $(call func_sdc,$(1)) $(KIT)/macros.txt $(2)
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	mkdir -p $(BUILD)/$(1)/logs
	$$(call synthesize,$(1),$$@,$(call func_sdc,$(1))) 2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log

$(BUILD)/$(1)/2_floorplan.sum: FORCE $(BUILD)/$(1)/1_synth.v $(call func_sdc,$(1)) $(KIT)/macros.txt $(2) \
		flow/lib/setup.tcl $(LAYOUT_HOOKS) flow/lib/taps.tcl flow/lib/scan_swap.tcl flow/lib/report.tcl \
		flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sum
	mkdir -p $(BUILD)/$(1)/logs
	BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call func_sdc,$(1)) \
	$$(call lay_out,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/logs/2_floorplan.log)

$(BUILD)/$(1)/3_place.sum: FORCE $(BUILD)/$(1)/2_floorplan.odb $(call func_sdc,$(1)) $(2) $(3) \
		flow/lib/setup.tcl $(LAYOUT_HOOKS) flow/lib/report.tcl flow/lib/scan.tcl flow/$(1)/settings.tcl flow/$(1)/place.tcl
	$$(stamp)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.sum
	BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call func_sdc,$(1)) \
	$$(call lay_out,flow/$(1)/place.tcl,$(BUILD)/$(1)/logs/3_place.log)

$(BUILD)/$(1)/4_cts.sum: FORCE $(BUILD)/$(1)/3_place.odb $(call func_sdc,$(1)) $(2) \
		flow/lib/setup.tcl $(LAYOUT_HOOKS) flow/lib/report.tcl $(CLOCK_LIBS_$(1)) flow/$(1)/settings.tcl flow/$(1)/cts.tcl
	$$(stamp)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.sum
	BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call func_sdc,$(1)) \
	$$(call lay_out,flow/$(1)/cts.tcl,$(BUILD)/$(1)/logs/4_cts.log)

$(BUILD)/$(1)/5_route.sum: FORCE $(BUILD)/$(1)/4_cts.odb $(call func_sdc,$(1)) $(2) \
		flow/lib/setup.tcl $(LAYOUT_HOOKS) flow/lib/report.tcl flow/$(1)/settings.tcl flow/$(1)/route.tcl
	$$(stamp)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.sum
	BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call func_sdc,$(1)) \
	$$(call lay_out,flow/$(1)/route.tcl,$(BUILD)/$(1)/logs/5_route.log)

$(BUILD)/$(1)/6_final.sum: FORCE $(BUILD)/$(1)/5_route.odb $(call func_sdc,$(1)) $(2) \
		flow/lib/setup.tcl $(LAYOUT_HOOKS) flow/lib/report.tcl flow/lib/scan.tcl flow/$(1)/settings.tcl flow/$(1)/final.tcl
	$$(stamp)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.sum
	BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call func_sdc,$(1)) \
	$$(call lay_out,flow/$(1)/final.tcl,$(BUILD)/$(1)/logs/6_final.log)

$(BUILD)/$(1)/6_eco.sum: FORCE $(BUILD)/$(1)/6_final.odb $(call func_sdc,$(1)) $(2) \
		flow/lib/setup.tcl $(LAYOUT_HOOKS) flow/lib/report.tcl flow/lib/eco.tcl flow/$(1)/settings.tcl flow/$(1)/eco.tcl
	$$(stamp)

$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/6_eco.sum
	BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call func_sdc,$(1)) \
	$$(call lay_out,flow/$(1)/eco.tcl,$(BUILD)/$(1)/logs/6_eco.log)

$(BUILD)/$(1)/%.gds: $(BUILD)/$(1)/%.odb flow/lib/gds.py $(4)
	$(GDS_MERGE) -rd def=$(BUILD)/$(1)/$$*.def -rd out=$$@ -rd top=$(1) -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS) $(abspath $(filter %.lef,$(2)))" -rd cells="$(GDS_CELLS)" -rd blocks="$(4)" \
	  -rd empty="$(GDS_EMPTY)" -rd pin_copy=$(5) > $(BUILD)/$(1)/logs/$$*_gds.log 2>&1

endef

# $(3) files that placement reads from blocks, $(4) layouts of blocks, $(5)
# 1 where the level's pins are copied to drawn metal for the level above
$(eval $(call level_rules,hwb_bank,,,,1))
$(eval $(call level_rules,hwb_top,$(BANK_VIEWS)/hwb_bank.lef $(BANK_VIEWS)/hwb_bank_ss.lib $(BANK_VIEWS)/hwb_bank_ff.lib,$(BUILD)/hwb_bank/scan_chains.tsv,$(BUILD)/hwb_bank/6_final.gds,0))

# The top sees the bank through its views
$(BUILD)/hwb_top/1_synth.v: export BLOCKS     := hwb_bank
$(BUILD)/hwb_top/1_synth.v: export BLOCK_LIBS := $(abspath $(BANK_VIEWS)/hwb_bank_ss.lib)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(BUILD)/%.png: $(BUILD)/%.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(abspath $(wildcard $(BANK_VIEWS)/*.lef))" \
	$(PICTURE) flow/lib/picture.tcl > $(@:.png=.picture.log) 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# $(1) level, $(2) stage that the views come from
define view_rules

$(BUILD)/$(1)/views/views.sum: FORCE $(BUILD)/$(1)/$(2).odb $(wildcard constraints/$(1).*.sdc) \
		flow/lib/setup.tcl $(LAYOUT_HOOKS) flow/lib/views.tcl flow/$(1)/settings.tcl
	$$(stamp)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/views.sum
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call func_sdc,$(1)) VIEW=lef STAGE=$(2) \
	$$(call lay_out,flow/lib/views.tcl,$(BUILD)/$(1)/logs/views_lef.log)

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views/views.sum
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call func_sdc,$(1)) VIEW=$$* STAGE=$(2) \
	$$(call lay_out,flow/lib/views.tcl,$(BUILD)/$(1)/logs/views_$$*.log)

$(BUILD)/$(1)/views/$(1).%.sdc: $(BUILD)/$(1)/views/views.sum
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).$$*.sdc VIEW=$$* STAGE=$(2) \
	$$(call lay_out,flow/lib/views.tcl,$(BUILD)/$(1)/logs/views_$$*.log)

$(BUILD)/$(1)/views/$(1)_%.spef: $(BUILD)/$(1)/$(2).odb
	cp $(BUILD)/$(1)/$(2).spef $$@

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/$(2).odb
	cp $(BUILD)/$(1)/$(2).v $$@

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/$(2).gds
	cp $$< $$@

endef

$(eval $(call view_rules,hwb_bank,$(BANK_VIEWS_FROM)))
$(eval $(call view_rules,hwb_top,$(VIEW_STAGE)))

# ----------------------------------------------------------------------------
# Flat clock latency of the top
# ----------------------------------------------------------------------------
# Insertion and skew of core_clk from its pin to every register and memory
# clock pin, through the banks, at the slow and the fast corner
.PHONY: flat-clock
flat-clock: $(addprefix $(BUILD)/hwb_top/reports/flat_clock_,ss.txt ff.txt)

$(BUILD)/hwb_top/reports/flat_clock_%.txt: $(BUILD)/hwb_top/$(VIEW_STAGE).odb $(BUILD)/hwb_bank/$(BANK_VIEWS_FROM).odb flow/lib/flat_clock.tcl
	CORNER=$* TOP_DIR=$(BUILD)/hwb_top BANK_DIR=$(BUILD)/hwb_bank STAGE=$(VIEW_STAGE) REPORT=$@ \
	SDC_FILE=$(call func_sdc,hwb_top) $(call lay_out,flow/lib/flat_clock.tcl,$(BUILD)/hwb_top/logs/flat_clock_$*.log)

# ----------------------------------------------------------------------------
# Layout pictures for the run records
# ----------------------------------------------------------------------------
.PHONY: pictures
pictures: runs/hwb_bank_layout.png runs/hwb_top_layout.png

runs/%_layout.png: $(BUILD)/%/6_final.def flow/lib/picture.tcl
	PICTURE_WIDTH=640 PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(abspath $(wildcard $(BANK_VIEWS)/*.lef))" \
	$(PICTURE) flow/lib/picture.tcl > $(BUILD)/$*/logs/layout_picture.log 2>&1
