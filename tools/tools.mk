# ============================================================================
# tools.mk  Commands of the synthesis and layout tools
# ============================================================================

THREADS        ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VTS      ?= LVT RVT

# level, netlist, constraints
synthesize      = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
LAYOUT         := laypnr
LAYOUT_FLAGS   := -no_init -no_splash -threads $(THREADS) -exit

# script, log
lay_out         = $(LAYOUT) $(LAYOUT_FLAGS) -log $(2) $(1)

# Settings and commands of the layout tool beyond OpenROAD's, sourced by
# every stage
LAYOUT_HOOKS   := $(abspath tools/layout.tcl)

# ----------------------------------------------------------------------------
# Plain Tcl and pictures
# ----------------------------------------------------------------------------
TCLSH          := tclsh
PICTURE        := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

export SYNTH_VTS THREADS LAYOUT_HOOKS

# ----------------------------------------------------------------------------
# Presence on the machine
# ----------------------------------------------------------------------------
TOOL_COMMANDS  := gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
