# ============================================================================
# checks.mk  Simulator commands of the own sign-off checks
# ============================================================================

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Netlists run from X with the kit's cell models and without their timing.
# The SRAM models carry no time unit, so one is set for every file.
# file list, top module
simulate_gates  = poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) -f $(1) --top $(2)

# RTL runs in four states from X.
# file list, top module
simulate_rtl    = poppy sim --timescale 1ns/1ps --threads $(THREADS) --seed 1 -f $(1) --top $(2)

# Flat timing runs in the layout tool, through lay_out of tools.mk.
