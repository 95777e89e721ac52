# Meltemi-HWB top level: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 34000                 # ceiling: twice the top estimate of 17,000

[limits]
ir_drop_pct = 2.0             # the top's share of the 3% static drop

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64    = 2.0
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "host_clk"
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.067]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "host_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.067]

[[timing.port]]
name     = "wr_*"
modes    = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "dr_*"
modes     = ["func"]
input_ns  = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name      = "st_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Rate and drain latency, from the testbench's sustained workload
[[goal]]
figure = "bench_in_cycles_per_unit"
max    = 256

[[goal]]
figure = "bench_out_cycles_per_unit"
max    = 256

[[goal]]
figure = "bench_drain_latency_cycles"
max    = 8
