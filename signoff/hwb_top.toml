# ============================================================================
# hwb_top.toml  Sign-off configuration of the write buffer top
# ============================================================================

include = "signoff/hwb_top.limits.toml"
design  = "design.json"

[vars]
bank_views = "build/hwb_bank/views"

[files]
synth = "build/hwb_top/1_synth.v"
def   = "build/hwb_top/6_eco.def"
gds   = "build/hwb_top/6_eco.gds"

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
gated_by = ["u_wr_fifo.pointer_clear", "u_wr_fifo.u_sync_pointer_clear.q"]
reason = "Gray-coded FIFO pointers, of which one bit changes a step, into two-flop synchronizers that the pointer clear of their own domain resets"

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
# The bumps of each rail stand on a lattice about 43 um square: on every
# fourth M9 strap of the rail, 43.2 um apart, and on every second M8 landing
# row of the rail over the banks, 41.5 um apart, so that each sits where M9
# crosses M8. The tables are those that scripts/power_sources.tcl writes from
# the top's and the bank's DEF.
[power]
sources.VDD = [
  ["M9", 14, 27.248], ["M9", 57.2, 27.248], ["M9", 100.4, 27.248], ["M9", 143.6, 27.248], ["M9", 186.8, 27.248], ["M9", 230, 27.248], ["M9", 273.2, 27.248],
  ["M9", 316.4, 27.248], ["M9", 359.6, 27.248], ["M9", 402.8, 27.248], ["M9", 446, 27.248],
  ["M9", 14, 65.228], ["M9", 57.2, 65.228], ["M9", 100.4, 65.228], ["M9", 143.6, 65.228], ["M9", 186.8, 65.228], ["M9", 230, 65.228], ["M9", 273.2, 65.228],
  ["M9", 316.4, 65.228], ["M9", 359.6, 65.228], ["M9", 402.8, 65.228], ["M9", 446, 65.228],
  ["M9", 14, 106.808], ["M9", 57.2, 106.808], ["M9", 100.4, 106.808], ["M9", 143.6, 106.808], ["M9", 186.8, 106.808], ["M9", 230, 106.808], ["M9", 273.2, 106.808],
  ["M9", 316.4, 106.808], ["M9", 359.6, 106.808], ["M9", 402.8, 106.808], ["M9", 446, 106.808],
  ["M9", 14, 144.788], ["M9", 57.2, 144.788], ["M9", 100.4, 144.788], ["M9", 143.6, 144.788], ["M9", 186.8, 144.788], ["M9", 230, 144.788], ["M9", 273.2, 144.788],
  ["M9", 316.4, 144.788], ["M9", 359.6, 144.788], ["M9", 402.8, 144.788], ["M9", 446, 144.788],
  ["M9", 14, 184.378], ["M9", 57.2, 184.378], ["M9", 100.4, 184.378], ["M9", 143.6, 184.378], ["M9", 186.8, 184.378], ["M9", 230, 184.378], ["M9", 273.2, 184.378],
  ["M9", 316.4, 184.378], ["M9", 359.6, 184.378], ["M9", 402.8, 184.378], ["M9", 446, 184.378],
  ["M9", 14, 225.958], ["M9", 57.2, 225.958], ["M9", 100.4, 225.958], ["M9", 143.6, 225.958], ["M9", 186.8, 225.958], ["M9", 230, 225.958], ["M9", 273.2, 225.958],
  ["M9", 316.4, 225.958], ["M9", 359.6, 225.958], ["M9", 402.8, 225.958], ["M9", 446, 225.958],
  ["M9", 14, 267.538], ["M9", 57.2, 267.538], ["M9", 100.4, 267.538], ["M9", 143.6, 267.538], ["M9", 186.8, 267.538], ["M9", 230, 267.538], ["M9", 273.2, 267.538],
  ["M9", 316.4, 267.538], ["M9", 359.6, 267.538], ["M9", 402.8, 267.538], ["M9", 446, 267.538],
]
sources.VSS = [
  ["M9", 10.8, 30.448], ["M9", 54, 30.448], ["M9", 97.2, 30.448], ["M9", 140.4, 30.448], ["M9", 183.6, 30.448], ["M9", 226.8, 30.448], ["M9", 270, 30.448],
  ["M9", 313.2, 30.448], ["M9", 356.4, 30.448], ["M9", 399.6, 30.448], ["M9", 442.8, 30.448],
  ["M9", 10.8, 68.428], ["M9", 54, 68.428], ["M9", 97.2, 68.428], ["M9", 140.4, 68.428], ["M9", 183.6, 68.428], ["M9", 226.8, 68.428], ["M9", 270, 68.428],
  ["M9", 313.2, 68.428], ["M9", 356.4, 68.428], ["M9", 399.6, 68.428], ["M9", 442.8, 68.428],
  ["M9", 10.8, 110.008], ["M9", 54, 110.008], ["M9", 97.2, 110.008], ["M9", 140.4, 110.008], ["M9", 183.6, 110.008], ["M9", 226.8, 110.008], ["M9", 270, 110.008],
  ["M9", 313.2, 110.008], ["M9", 356.4, 110.008], ["M9", 399.6, 110.008], ["M9", 442.8, 110.008],
  ["M9", 10.8, 147.988], ["M9", 54, 147.988], ["M9", 97.2, 147.988], ["M9", 140.4, 147.988], ["M9", 183.6, 147.988], ["M9", 226.8, 147.988], ["M9", 270, 147.988],
  ["M9", 313.2, 147.988], ["M9", 356.4, 147.988], ["M9", 399.6, 147.988], ["M9", 442.8, 147.988],
  ["M9", 10.8, 181.178], ["M9", 54, 181.178], ["M9", 97.2, 181.178], ["M9", 140.4, 181.178], ["M9", 183.6, 181.178], ["M9", 226.8, 181.178], ["M9", 270, 181.178],
  ["M9", 313.2, 181.178], ["M9", 356.4, 181.178], ["M9", 399.6, 181.178], ["M9", 442.8, 181.178],
  ["M9", 10.8, 222.758], ["M9", 54, 222.758], ["M9", 97.2, 222.758], ["M9", 140.4, 222.758], ["M9", 183.6, 222.758], ["M9", 226.8, 222.758], ["M9", 270, 222.758],
  ["M9", 313.2, 222.758], ["M9", 356.4, 222.758], ["M9", 399.6, 222.758], ["M9", 442.8, 222.758],
  ["M9", 10.8, 264.338], ["M9", 54, 264.338], ["M9", 97.2, 264.338], ["M9", 140.4, 264.338], ["M9", 183.6, 264.338], ["M9", 226.8, 264.338], ["M9", 270, 264.338],
  ["M9", 313.2, 264.338], ["M9", 356.4, 264.338], ["M9", 399.6, 264.338], ["M9", 442.8, 264.338],
]
