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

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# OpenSTA stands in for laypnr here. On the bank's own netlist, parasitics
# and constraints, laypnr put the worst port path 10 ps (FF) and 23 ps
# (shift, SS) away from the sign-off timer, as it derates the reference pin
# of an output delay, where OpenSTA agreed within 1 ps.
FLAT_TIMER      := sta -no_init -no_splash -threads $(THREADS) -exit
