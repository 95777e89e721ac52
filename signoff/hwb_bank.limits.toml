# Meltemi-HWB bank partition: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 50000                 # ceiling: twice the bank estimate of 25,000

[limits]
ir_drop_pct = 1.0             # the bank's share of the 3% static drop

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]
