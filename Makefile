# ============================================================================
# Makefile  Synthesis and layout of the bank and the top
# ============================================================================

include tools/tools.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
BUILD          := build
KIT            := $(BUILD)/kit
RTL            := $(sort $(wildcard rtl/*.sv))
LEVELS         := hwb_bank hwb_top

# Views of the bank that the top reads: from placement for the trial,
# from the final database once the bank is routed.
BANK_VIEWS_FROM ?= 3_place
BANK_VIEWS      := $(BUILD)/hwb_bank/views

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
.PHONY: all kit synth-bank floorplan-bank place-bank views-bank
.PHONY: synth-top floorplan-top place-top model clean

all: place-top

kit:            $(KIT)/macros.txt
synth-bank:     $(BUILD)/hwb_bank/1_synth.v
floorplan-bank: $(BUILD)/hwb_bank/2_floorplan.odb
place-bank:     $(BUILD)/hwb_bank/3_place.odb
views-bank:     $(BANK_VIEWS)/hwb_bank.lef $(addprefix $(BANK_VIEWS)/hwb_bank_,ss.lib ff.lib tt.lib)
synth-top:      $(BUILD)/hwb_top/1_synth.v
floorplan-top:  $(BUILD)/hwb_top/2_floorplan.odb
place-top:      $(BUILD)/hwb_top/3_place.odb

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
# Stages of one level
# ----------------------------------------------------------------------------
# $(1) level, $(2) views of hardened blocks that it reads
define level_rules

$(BUILD)/$(1)/1_synth.sum: FORCE $(RTL) $(SYNTH_SCRIPT) $(call func_sdc,$(1)) $(KIT)/macros.txt $(2)
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	mkdir -p $(BUILD)/$(1)/logs
	$$(call synthesize,$(1),$$@,$(call func_sdc,$(1))) 2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log

$(BUILD)/$(1)/2_floorplan.sum: FORCE $(BUILD)/$(1)/1_synth.v $(call func_sdc,$(1)) $(KIT)/macros.txt $(2) \
		flow/lib/setup.tcl flow/lib/taps.tcl flow/lib/scan_swap.tcl flow/lib/report.tcl \
		flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sum
	mkdir -p $(BUILD)/$(1)/logs
	BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call func_sdc,$(1)) \
	$$(call lay_out,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/logs/2_floorplan.log)

$(BUILD)/$(1)/3_place.sum: FORCE $(BUILD)/$(1)/2_floorplan.odb $(call func_sdc,$(1)) $(2) \
		flow/lib/setup.tcl flow/lib/report.tcl flow/$(1)/settings.tcl flow/$(1)/place.tcl
	$$(stamp)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.sum
	BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call func_sdc,$(1)) \
	$$(call lay_out,flow/$(1)/place.tcl,$(BUILD)/$(1)/logs/3_place.log)

endef

$(eval $(call level_rules,hwb_bank,))
$(eval $(call level_rules,hwb_top,$(BANK_VIEWS)/hwb_bank.lef $(BANK_VIEWS)/hwb_bank_ss.lib))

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
# Views of the bank
# ----------------------------------------------------------------------------
$(BANK_VIEWS)/views.sum: FORCE $(BUILD)/hwb_bank/$(BANK_VIEWS_FROM).odb $(call func_sdc,hwb_bank) \
		flow/lib/setup.tcl flow/lib/views.tcl flow/hwb_bank/settings.tcl
	$(stamp)

$(BANK_VIEWS)/hwb_bank.lef: $(BANK_VIEWS)/views.sum
	BUILD_DIR=$(BUILD)/hwb_bank SDC_FILE=$(call func_sdc,hwb_bank) VIEW=lef STAGE=$(BANK_VIEWS_FROM) \
	$(call lay_out,flow/lib/views.tcl,$(BUILD)/hwb_bank/logs/views_lef.log)

$(BANK_VIEWS)/hwb_bank_%.lib: $(BANK_VIEWS)/views.sum
	BUILD_DIR=$(BUILD)/hwb_bank SDC_FILE=$(call func_sdc,hwb_bank) VIEW=$* STAGE=$(BANK_VIEWS_FROM) \
	$(call lay_out,flow/lib/views.tcl,$(BUILD)/hwb_bank/logs/views_$*.log)
