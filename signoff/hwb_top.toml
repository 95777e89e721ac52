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

[timing]
max_delay_ns = 2.222

[[timing.port]]
name      = "wr_tready"
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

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
gds  = "build/hwb_bank/6_final.gds"
lib  = { slow = "$bank_views/hwb_bank_ss.lib", typical = "$bank_views/hwb_bank_tt.lib", fast = "$bank_views/hwb_bank_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
