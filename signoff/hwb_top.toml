# ============================================================================
# hwb_top.toml  Sign-off configuration of the write buffer top
# ============================================================================

include = "signoff/hwb_top.limits.toml"
design  = "design.json"

[vars]
bank_views = "build/hwb_bank/views"

[files]
synth = "build/hwb_top/1_synth.v"
def   = "build/hwb_top/6_final.def"
gds   = "build/hwb_top/6_final.gds"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hwb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hwb_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Bounds and port budgets beyond the specification's
# ----------------------------------------------------------------------------
[timing]
max_delay_ns = 2.222

# wr_tready takes the stream inputs' 1,000 ps
[[timing.port]]
name      = "wr_tready"
modes     = ["func"]
output_ns = [0.0, 1.0]

# Idle scan ports take the status port's 500 ps
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The tester's 2,000 ps of the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "hwb_bank"
lef  = "$bank_views/hwb_bank.lef"
gds  = "$bank_views/hwb_bank.gds"
lib  = { slow = "$bank_views/hwb_bank_ss.lib", typical = "$bank_views/hwb_bank_tt.lib", fast = "$bank_views/hwb_bank_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["wr_tuser[59]", "wr_tuser[60]", "wr_tuser[61]", "wr_tuser[62]", "wr_tuser[63]"]
reason = "reserved command bits, zero by the interface specification and ignored by the design"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["pf_n"]
to     = ["u_sync_pf.meta"]
reason = "power fail is an outside pin with no clock, taken into core_clk by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n"]
reason = "each outside reset passes, at both edges, the two-flop synchronizer of its own domain before any logic or clock gate"

[[crossing]]
scheme = "synchroniser"
from   = ["u_wr_fifo.group_write_gray", "u_wr_fifo.read_gray", "u_wr_fifo.command_read_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes a step, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_wr_fifo.pointer_clear"]
reason = "the host side's decision to clear the FIFO pointers, a level held until the core has cleared its own, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.in_reset", "u_host_reset.in_reset", "pf_seen"]
reason = "reset status of each domain and the sticky power-fail flag, levels held for many cycles, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_wr_fifo.info", "u_wr_fifo.crc_store", "u_wr_fifo.command_store"]
reason = "FIFO sideband, CRC and command words are written on host_clk and read on core_clk only once the synchronized group pointer shows them"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# One bump of each rail stands on every M9 strap of that rail at every second
# M8 strap of the same rail, so the bumps of one rail are 43.2 um apart both
# ways. One row of bumps after another, as scripts/power_sources.tcl writes
# them from the top's and the bank's DEF.
[power]
sources.VDD = [
  ["M9", 14, 8.6], ["M9", 57.2, 8.6], ["M9", 100.4, 8.6], ["M9", 143.6, 8.6], ["M9", 186.8, 8.6], ["M9", 230, 8.6], ["M9", 273.2, 8.6],
  ["M9", 316.4, 8.6], ["M9", 359.6, 8.6], ["M9", 402.8, 8.6], ["M9", 446, 8.6],
  ["M9", 14, 51.8], ["M9", 57.2, 51.8], ["M9", 100.4, 51.8], ["M9", 143.6, 51.8], ["M9", 186.8, 51.8], ["M9", 230, 51.8], ["M9", 273.2, 51.8],
  ["M9", 316.4, 51.8], ["M9", 359.6, 51.8], ["M9", 402.8, 51.8], ["M9", 446, 51.8],
  ["M9", 14, 95], ["M9", 57.2, 95], ["M9", 100.4, 95], ["M9", 143.6, 95], ["M9", 186.8, 95], ["M9", 230, 95], ["M9", 273.2, 95],
  ["M9", 316.4, 95], ["M9", 359.6, 95], ["M9", 402.8, 95], ["M9", 446, 95],
  ["M9", 14, 138.2], ["M9", 57.2, 138.2], ["M9", 100.4, 138.2], ["M9", 143.6, 138.2], ["M9", 186.8, 138.2], ["M9", 230, 138.2], ["M9", 273.2, 138.2],
  ["M9", 316.4, 138.2], ["M9", 359.6, 138.2], ["M9", 402.8, 138.2], ["M9", 446, 138.2],
  ["M9", 14, 181.4], ["M9", 57.2, 181.4], ["M9", 100.4, 181.4], ["M9", 143.6, 181.4], ["M9", 186.8, 181.4], ["M9", 230, 181.4], ["M9", 273.2, 181.4],
  ["M9", 316.4, 181.4], ["M9", 359.6, 181.4], ["M9", 402.8, 181.4], ["M9", 446, 181.4],
  ["M9", 14, 224.6], ["M9", 57.2, 224.6], ["M9", 100.4, 224.6], ["M9", 143.6, 224.6], ["M9", 186.8, 224.6], ["M9", 230, 224.6], ["M9", 273.2, 224.6],
  ["M9", 316.4, 224.6], ["M9", 359.6, 224.6], ["M9", 402.8, 224.6], ["M9", 446, 224.6],
  ["M9", 14, 267.8], ["M9", 57.2, 267.8], ["M9", 100.4, 267.8], ["M9", 143.6, 267.8], ["M9", 186.8, 267.8], ["M9", 230, 267.8], ["M9", 273.2, 267.8],
  ["M9", 316.4, 267.8], ["M9", 359.6, 267.8], ["M9", 402.8, 267.8], ["M9", 446, 267.8],
]
sources.VSS = [
  ["M9", 10.8, 5.4], ["M9", 54, 5.4], ["M9", 97.2, 5.4], ["M9", 140.4, 5.4], ["M9", 183.6, 5.4], ["M9", 226.8, 5.4], ["M9", 270, 5.4],
  ["M9", 313.2, 5.4], ["M9", 356.4, 5.4], ["M9", 399.6, 5.4], ["M9", 442.8, 5.4],
  ["M9", 10.8, 48.6], ["M9", 54, 48.6], ["M9", 97.2, 48.6], ["M9", 140.4, 48.6], ["M9", 183.6, 48.6], ["M9", 226.8, 48.6], ["M9", 270, 48.6],
  ["M9", 313.2, 48.6], ["M9", 356.4, 48.6], ["M9", 399.6, 48.6], ["M9", 442.8, 48.6],
  ["M9", 10.8, 91.8], ["M9", 54, 91.8], ["M9", 97.2, 91.8], ["M9", 140.4, 91.8], ["M9", 183.6, 91.8], ["M9", 226.8, 91.8], ["M9", 270, 91.8],
  ["M9", 313.2, 91.8], ["M9", 356.4, 91.8], ["M9", 399.6, 91.8], ["M9", 442.8, 91.8],
  ["M9", 10.8, 135], ["M9", 54, 135], ["M9", 97.2, 135], ["M9", 140.4, 135], ["M9", 183.6, 135], ["M9", 226.8, 135], ["M9", 270, 135],
  ["M9", 313.2, 135], ["M9", 356.4, 135], ["M9", 399.6, 135], ["M9", 442.8, 135],
  ["M9", 10.8, 178.2], ["M9", 54, 178.2], ["M9", 97.2, 178.2], ["M9", 140.4, 178.2], ["M9", 183.6, 178.2], ["M9", 226.8, 178.2], ["M9", 270, 178.2],
  ["M9", 313.2, 178.2], ["M9", 356.4, 178.2], ["M9", 399.6, 178.2], ["M9", 442.8, 178.2],
  ["M9", 10.8, 221.4], ["M9", 54, 221.4], ["M9", 97.2, 221.4], ["M9", 140.4, 221.4], ["M9", 183.6, 221.4], ["M9", 226.8, 221.4], ["M9", 270, 221.4],
  ["M9", 313.2, 221.4], ["M9", 356.4, 221.4], ["M9", 399.6, 221.4], ["M9", 442.8, 221.4],
  ["M9", 10.8, 264.6], ["M9", 54, 264.6], ["M9", 97.2, 264.6], ["M9", 140.4, 264.6], ["M9", 183.6, 264.6], ["M9", 226.8, 264.6], ["M9", 270, 264.6],
  ["M9", 313.2, 264.6], ["M9", 356.4, 264.6], ["M9", 399.6, 264.6], ["M9", 442.8, 264.6],
]
