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

# The bank's bench is the top's, whose FIFO holds the register files.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"


# ----------------------------------------------------------------------------
# Faults for the project's own checks
# ----------------------------------------------------------------------------
# A netlist that still instances the withdrawn 256x128 SRAM must fail the
# project's own check.
[[fault]]
name    = "withdrawn_sram"
build   = "cp tests/cases/withdrawn_bad.v build/hwb_bank/1_synth.v"
command = "scripts/check_withdrawn.sh build/hwb_bank/1_synth.v"
says    = "instances fakeram_256x128"
needs   = ["build/hwb_bank/1_synth.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The top feeds each bank strap through a via stack wherever one of its M8
# straps crosses it, every 21.6 um along the strap. The sources are those
# landings as bank 0 (south row, R0) sees them, one row of landings after
# another, so the drop along the straps between landings is counted here.
# scripts/power_sources.tcl writes them from the top's and the bank's DEF.
[power]
sources.VDD = [
  ["M5", 1.548, 4.424], ["M5", 6.924, 4.424], ["M5", 12.3, 4.424], ["M5", 17.676, 4.424], ["M5", 23.052, 4.424], ["M5", 28.428, 4.424], ["M5", 33.804, 4.424],
  ["M5", 39.18, 4.424], ["M5", 44.556, 4.424], ["M5", 49.932, 4.424], ["M5", 55.308, 4.424], ["M5", 60.684, 4.424], ["M5", 66.06, 4.424], ["M5", 71.436, 4.424],
  ["M5", 76.812, 4.424], ["M5", 82.188, 4.424], ["M5", 87.564, 4.424], ["M5", 92.94, 4.424], ["M5", 98.316, 4.424], ["M5", 103.692, 4.424], ["M5", 109.068, 4.424],
  ["M5", 114.444, 4.424], ["M5", 119.82, 4.424], ["M5", 125.196, 4.424], ["M5", 130.572, 4.424], ["M5", 135.948, 4.424], ["M5", 141.324, 4.424], ["M5", 146.7, 4.424],
  ["M5", 152.076, 4.424], ["M5", 157.452, 4.424], ["M5", 162.828, 4.424], ["M5", 168.204, 4.424], ["M5", 173.58, 4.424], ["M5", 178.956, 4.424], ["M5", 184.332, 4.424],
  ["M5", 1.548, 26.024], ["M5", 6.924, 26.024], ["M5", 12.3, 26.024], ["M5", 17.676, 26.024], ["M5", 23.052, 26.024], ["M5", 28.428, 26.024], ["M5", 33.804, 26.024],
  ["M5", 39.18, 26.024], ["M5", 44.556, 26.024], ["M5", 49.932, 26.024], ["M5", 55.308, 26.024], ["M5", 60.684, 26.024], ["M5", 66.06, 26.024], ["M5", 71.436, 26.024],
  ["M5", 76.812, 26.024], ["M5", 82.188, 26.024], ["M5", 87.564, 26.024], ["M5", 92.94, 26.024], ["M5", 98.316, 26.024], ["M5", 103.692, 26.024], ["M5", 109.068, 26.024],
  ["M5", 114.444, 26.024], ["M5", 119.82, 26.024], ["M5", 125.196, 26.024], ["M5", 130.572, 26.024], ["M5", 135.948, 26.024], ["M5", 141.324, 26.024], ["M5", 146.7, 26.024],
  ["M5", 152.076, 26.024], ["M5", 157.452, 26.024], ["M5", 162.828, 26.024], ["M5", 168.204, 26.024], ["M5", 173.58, 26.024], ["M5", 178.956, 26.024], ["M5", 184.332, 26.024],
  ["M5", 1.548, 47.624], ["M5", 6.924, 47.624], ["M5", 12.3, 47.624], ["M5", 17.676, 47.624], ["M5", 23.052, 47.624], ["M5", 28.428, 47.624], ["M5", 33.804, 47.624],
  ["M5", 39.18, 47.624], ["M5", 44.556, 47.624], ["M5", 49.932, 47.624], ["M5", 55.308, 47.624], ["M5", 60.684, 47.624], ["M5", 66.06, 47.624], ["M5", 71.436, 47.624],
  ["M5", 76.812, 47.624], ["M5", 82.188, 47.624], ["M5", 87.564, 47.624], ["M5", 92.94, 47.624], ["M5", 98.316, 47.624], ["M5", 103.692, 47.624], ["M5", 109.068, 47.624],
  ["M5", 114.444, 47.624], ["M5", 119.82, 47.624], ["M5", 125.196, 47.624], ["M5", 130.572, 47.624], ["M5", 135.948, 47.624], ["M5", 141.324, 47.624], ["M5", 146.7, 47.624],
  ["M5", 152.076, 47.624], ["M5", 157.452, 47.624], ["M5", 162.828, 47.624], ["M5", 168.204, 47.624], ["M5", 173.58, 47.624], ["M5", 178.956, 47.624], ["M5", 184.332, 47.624],
  ["M5", 1.548, 69.224], ["M5", 6.924, 69.224], ["M5", 12.3, 69.224], ["M5", 17.676, 69.224], ["M5", 23.052, 69.224], ["M5", 28.428, 69.224], ["M5", 33.804, 69.224],
  ["M5", 39.18, 69.224], ["M5", 44.556, 69.224], ["M5", 49.932, 69.224], ["M5", 55.308, 69.224], ["M5", 60.684, 69.224], ["M5", 66.06, 69.224], ["M5", 71.436, 69.224],
  ["M5", 76.812, 69.224], ["M5", 82.188, 69.224], ["M5", 87.564, 69.224], ["M5", 92.94, 69.224], ["M5", 98.316, 69.224], ["M5", 103.692, 69.224], ["M5", 109.068, 69.224],
  ["M5", 114.444, 69.224], ["M5", 119.82, 69.224], ["M5", 125.196, 69.224], ["M5", 130.572, 69.224], ["M5", 135.948, 69.224], ["M5", 141.324, 69.224], ["M5", 146.7, 69.224],
  ["M5", 152.076, 69.224], ["M5", 157.452, 69.224], ["M5", 162.828, 69.224], ["M5", 168.204, 69.224], ["M5", 173.58, 69.224], ["M5", 178.956, 69.224], ["M5", 184.332, 69.224],
  ["M5", 1.548, 90.824], ["M5", 6.924, 90.824], ["M5", 12.3, 90.824], ["M5", 17.676, 90.824], ["M5", 23.052, 90.824], ["M5", 28.428, 90.824], ["M5", 33.804, 90.824],
  ["M5", 39.18, 90.824], ["M5", 44.556, 90.824], ["M5", 49.932, 90.824], ["M5", 55.308, 90.824], ["M5", 60.684, 90.824], ["M5", 66.06, 90.824], ["M5", 71.436, 90.824],
  ["M5", 76.812, 90.824], ["M5", 82.188, 90.824], ["M5", 87.564, 90.824], ["M5", 92.94, 90.824], ["M5", 98.316, 90.824], ["M5", 103.692, 90.824], ["M5", 109.068, 90.824],
  ["M5", 114.444, 90.824], ["M5", 119.82, 90.824], ["M5", 125.196, 90.824], ["M5", 130.572, 90.824], ["M5", 135.948, 90.824], ["M5", 141.324, 90.824], ["M5", 146.7, 90.824],
  ["M5", 152.076, 90.824], ["M5", 157.452, 90.824], ["M5", 162.828, 90.824], ["M5", 168.204, 90.824], ["M5", 173.58, 90.824], ["M5", 178.956, 90.824], ["M5", 184.332, 90.824],
  ["M5", 1.548, 112.424], ["M5", 6.924, 112.424], ["M5", 12.3, 112.424], ["M5", 17.676, 112.424], ["M5", 23.052, 112.424], ["M5", 28.428, 112.424], ["M5", 33.804, 112.424],
  ["M5", 39.18, 112.424], ["M5", 44.556, 112.424], ["M5", 49.932, 112.424], ["M5", 55.308, 112.424], ["M5", 60.684, 112.424], ["M5", 66.06, 112.424], ["M5", 71.436, 112.424],
  ["M5", 76.812, 112.424], ["M5", 82.188, 112.424], ["M5", 87.564, 112.424], ["M5", 92.94, 112.424], ["M5", 98.316, 112.424], ["M5", 103.692, 112.424], ["M5", 109.068, 112.424],
  ["M5", 114.444, 112.424], ["M5", 119.82, 112.424], ["M5", 125.196, 112.424], ["M5", 130.572, 112.424], ["M5", 135.948, 112.424], ["M5", 141.324, 112.424], ["M5", 146.7, 112.424],
  ["M5", 152.076, 112.424], ["M5", 157.452, 112.424], ["M5", 162.828, 112.424], ["M5", 168.204, 112.424], ["M5", 173.58, 112.424], ["M5", 178.956, 112.424], ["M5", 184.332, 112.424],
]
sources.VSS = [
  ["M5", 1.212, 1.224], ["M5", 6.588, 1.224], ["M5", 11.964, 1.224], ["M5", 17.34, 1.224], ["M5", 33.468, 1.224], ["M5", 38.844, 1.224], ["M5", 44.22, 1.224],
  ["M5", 49.596, 1.224], ["M5", 54.972, 1.224], ["M5", 60.348, 1.224], ["M5", 65.724, 1.224], ["M5", 76.476, 1.224], ["M5", 81.852, 1.224], ["M5", 87.228, 1.224],
  ["M5", 92.604, 1.224], ["M5", 97.98, 1.224], ["M5", 103.356, 1.224], ["M5", 108.732, 1.224], ["M5", 124.86, 1.224], ["M5", 130.236, 1.224], ["M5", 135.612, 1.224],
  ["M5", 140.988, 1.224], ["M5", 146.364, 1.224], ["M5", 151.74, 1.224], ["M5", 157.116, 1.224], ["M5", 173.244, 1.224], ["M5", 178.62, 1.224], ["M5", 183.996, 1.224],
  ["M5", 1.212, 22.824], ["M5", 6.588, 22.824], ["M5", 11.964, 22.824], ["M5", 17.34, 22.824], ["M5", 33.468, 22.824], ["M5", 38.844, 22.824], ["M5", 44.22, 22.824],
  ["M5", 49.596, 22.824], ["M5", 54.972, 22.824], ["M5", 60.348, 22.824], ["M5", 65.724, 22.824], ["M5", 76.476, 22.824], ["M5", 81.852, 22.824], ["M5", 87.228, 22.824],
  ["M5", 92.604, 22.824], ["M5", 97.98, 22.824], ["M5", 103.356, 22.824], ["M5", 108.732, 22.824], ["M5", 124.86, 22.824], ["M5", 130.236, 22.824], ["M5", 135.612, 22.824],
  ["M5", 140.988, 22.824], ["M5", 146.364, 22.824], ["M5", 151.74, 22.824], ["M5", 157.116, 22.824], ["M5", 173.244, 22.824], ["M5", 178.62, 22.824], ["M5", 183.996, 22.824],
  ["M5", 1.212, 44.424], ["M5", 6.588, 44.424], ["M5", 11.964, 44.424], ["M5", 17.34, 44.424], ["M5", 33.468, 44.424], ["M5", 38.844, 44.424], ["M5", 44.22, 44.424],
  ["M5", 49.596, 44.424], ["M5", 54.972, 44.424], ["M5", 60.348, 44.424], ["M5", 65.724, 44.424], ["M5", 76.476, 44.424], ["M5", 81.852, 44.424], ["M5", 87.228, 44.424],
  ["M5", 92.604, 44.424], ["M5", 97.98, 44.424], ["M5", 103.356, 44.424], ["M5", 108.732, 44.424], ["M5", 124.86, 44.424], ["M5", 130.236, 44.424], ["M5", 135.612, 44.424],
  ["M5", 140.988, 44.424], ["M5", 146.364, 44.424], ["M5", 151.74, 44.424], ["M5", 157.116, 44.424], ["M5", 173.244, 44.424], ["M5", 178.62, 44.424], ["M5", 183.996, 44.424],
  ["M5", 1.212, 66.024], ["M5", 6.588, 66.024], ["M5", 11.964, 66.024], ["M5", 17.34, 66.024], ["M5", 33.468, 66.024], ["M5", 38.844, 66.024], ["M5", 44.22, 66.024],
  ["M5", 49.596, 66.024], ["M5", 54.972, 66.024], ["M5", 60.348, 66.024], ["M5", 65.724, 66.024], ["M5", 76.476, 66.024], ["M5", 81.852, 66.024], ["M5", 87.228, 66.024],
  ["M5", 92.604, 66.024], ["M5", 97.98, 66.024], ["M5", 103.356, 66.024], ["M5", 108.732, 66.024], ["M5", 124.86, 66.024], ["M5", 130.236, 66.024], ["M5", 135.612, 66.024],
  ["M5", 140.988, 66.024], ["M5", 146.364, 66.024], ["M5", 151.74, 66.024], ["M5", 157.116, 66.024], ["M5", 173.244, 66.024], ["M5", 178.62, 66.024], ["M5", 183.996, 66.024],
  ["M5", 1.212, 87.624], ["M5", 6.588, 87.624], ["M5", 11.964, 87.624], ["M5", 17.34, 87.624], ["M5", 33.468, 87.624], ["M5", 38.844, 87.624], ["M5", 44.22, 87.624],
  ["M5", 49.596, 87.624], ["M5", 54.972, 87.624], ["M5", 60.348, 87.624], ["M5", 65.724, 87.624], ["M5", 76.476, 87.624], ["M5", 81.852, 87.624], ["M5", 87.228, 87.624],
  ["M5", 92.604, 87.624], ["M5", 97.98, 87.624], ["M5", 103.356, 87.624], ["M5", 108.732, 87.624], ["M5", 124.86, 87.624], ["M5", 130.236, 87.624], ["M5", 135.612, 87.624],
  ["M5", 140.988, 87.624], ["M5", 146.364, 87.624], ["M5", 151.74, 87.624], ["M5", 157.116, 87.624], ["M5", 173.244, 87.624], ["M5", 178.62, 87.624], ["M5", 183.996, 87.624],
  ["M5", 1.212, 109.224], ["M5", 6.588, 109.224], ["M5", 11.964, 109.224], ["M5", 17.34, 109.224], ["M5", 33.468, 109.224], ["M5", 38.844, 109.224], ["M5", 44.22, 109.224],
  ["M5", 49.596, 109.224], ["M5", 54.972, 109.224], ["M5", 60.348, 109.224], ["M5", 65.724, 109.224], ["M5", 76.476, 109.224], ["M5", 81.852, 109.224], ["M5", 87.228, 109.224],
  ["M5", 92.604, 109.224], ["M5", 97.98, 109.224], ["M5", 103.356, 109.224], ["M5", 108.732, 109.224], ["M5", 124.86, 109.224], ["M5", 130.236, 109.224], ["M5", 135.612, 109.224],
  ["M5", 140.988, 109.224], ["M5", 146.364, 109.224], ["M5", 151.74, 109.224], ["M5", 157.116, 109.224], ["M5", 173.244, 109.224], ["M5", 178.62, 109.224], ["M5", 183.996, 109.224],
]
