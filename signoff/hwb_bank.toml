# ============================================================================
# hwb_bank.toml  Sign-off configuration of one write buffer bank
# ============================================================================

include = "signoff/hwb_bank.limits.toml"
design  = "designs/hwb_bank.json"

[files]
synth = "build/hwb_bank/1_synth.v"
def   = "build/hwb_bank/6_final.def"
gds   = "build/hwb_bank/6_final.gds"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hwb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hwb_bank.shift.sdc"]

# The top takes 600 ps of each functional cycle at every bank port.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

# The tester's 2,000 ps and up to 1,000 ps of top wire in shift.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
