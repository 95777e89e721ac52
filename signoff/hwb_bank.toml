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
# landings as bank 0 (south row, R0, 12.816 um above the die edge) sees them,
# one row of landings after another, so the drop along the straps between
# landings is counted here.
[power]
sources.VDD = [
  ["M5", 1.548, 17.384], ["M5", 6.924, 17.384], ["M5", 12.3, 17.384], ["M5", 17.676, 17.384], ["M5", 23.052, 17.384], ["M5", 28.428, 17.384], ["M5", 33.804, 17.384],
  ["M5", 39.18, 17.384], ["M5", 44.556, 17.384], ["M5", 49.932, 17.384], ["M5", 55.308, 17.384], ["M5", 60.684, 17.384], ["M5", 66.06, 17.384], ["M5", 71.436, 17.384],
  ["M5", 76.812, 17.384], ["M5", 82.188, 17.384], ["M5", 87.564, 17.384], ["M5", 92.94, 17.384], ["M5", 98.316, 17.384], ["M5", 103.692, 17.384], ["M5", 109.068, 17.384],
  ["M5", 114.444, 17.384], ["M5", 119.82, 17.384], ["M5", 125.196, 17.384], ["M5", 130.572, 17.384], ["M5", 135.948, 17.384], ["M5", 141.324, 17.384], ["M5", 146.7, 17.384],
  ["M5", 152.076, 17.384], ["M5", 157.452, 17.384], ["M5", 162.828, 17.384], ["M5", 168.204, 17.384], ["M5", 173.58, 17.384], ["M5", 178.956, 17.384], ["M5", 184.332, 17.384],
  ["M5", 1.548, 38.984], ["M5", 6.924, 38.984], ["M5", 12.3, 38.984], ["M5", 17.676, 38.984], ["M5", 23.052, 38.984], ["M5", 28.428, 38.984], ["M5", 33.804, 38.984],
  ["M5", 39.18, 38.984], ["M5", 44.556, 38.984], ["M5", 49.932, 38.984], ["M5", 55.308, 38.984], ["M5", 60.684, 38.984], ["M5", 66.06, 38.984], ["M5", 71.436, 38.984],
  ["M5", 76.812, 38.984], ["M5", 82.188, 38.984], ["M5", 87.564, 38.984], ["M5", 92.94, 38.984], ["M5", 98.316, 38.984], ["M5", 103.692, 38.984], ["M5", 109.068, 38.984],
  ["M5", 114.444, 38.984], ["M5", 119.82, 38.984], ["M5", 125.196, 38.984], ["M5", 130.572, 38.984], ["M5", 135.948, 38.984], ["M5", 141.324, 38.984], ["M5", 146.7, 38.984],
  ["M5", 152.076, 38.984], ["M5", 157.452, 38.984], ["M5", 162.828, 38.984], ["M5", 168.204, 38.984], ["M5", 173.58, 38.984], ["M5", 178.956, 38.984], ["M5", 184.332, 38.984],
  ["M5", 1.548, 60.584], ["M5", 6.924, 60.584], ["M5", 12.3, 60.584], ["M5", 17.676, 60.584], ["M5", 23.052, 60.584], ["M5", 28.428, 60.584], ["M5", 33.804, 60.584],
  ["M5", 39.18, 60.584], ["M5", 44.556, 60.584], ["M5", 49.932, 60.584], ["M5", 55.308, 60.584], ["M5", 60.684, 60.584], ["M5", 66.06, 60.584], ["M5", 71.436, 60.584],
  ["M5", 76.812, 60.584], ["M5", 82.188, 60.584], ["M5", 87.564, 60.584], ["M5", 92.94, 60.584], ["M5", 98.316, 60.584], ["M5", 103.692, 60.584], ["M5", 109.068, 60.584],
  ["M5", 114.444, 60.584], ["M5", 119.82, 60.584], ["M5", 125.196, 60.584], ["M5", 130.572, 60.584], ["M5", 135.948, 60.584], ["M5", 141.324, 60.584], ["M5", 146.7, 60.584],
  ["M5", 152.076, 60.584], ["M5", 157.452, 60.584], ["M5", 162.828, 60.584], ["M5", 168.204, 60.584], ["M5", 173.58, 60.584], ["M5", 178.956, 60.584], ["M5", 184.332, 60.584],
  ["M5", 1.548, 82.184], ["M5", 6.924, 82.184], ["M5", 12.3, 82.184], ["M5", 17.676, 82.184], ["M5", 23.052, 82.184], ["M5", 28.428, 82.184], ["M5", 33.804, 82.184],
  ["M5", 39.18, 82.184], ["M5", 44.556, 82.184], ["M5", 49.932, 82.184], ["M5", 55.308, 82.184], ["M5", 60.684, 82.184], ["M5", 66.06, 82.184], ["M5", 71.436, 82.184],
  ["M5", 76.812, 82.184], ["M5", 82.188, 82.184], ["M5", 87.564, 82.184], ["M5", 92.94, 82.184], ["M5", 98.316, 82.184], ["M5", 103.692, 82.184], ["M5", 109.068, 82.184],
  ["M5", 114.444, 82.184], ["M5", 119.82, 82.184], ["M5", 125.196, 82.184], ["M5", 130.572, 82.184], ["M5", 135.948, 82.184], ["M5", 141.324, 82.184], ["M5", 146.7, 82.184],
  ["M5", 152.076, 82.184], ["M5", 157.452, 82.184], ["M5", 162.828, 82.184], ["M5", 168.204, 82.184], ["M5", 173.58, 82.184], ["M5", 178.956, 82.184], ["M5", 184.332, 82.184],
  ["M5", 1.548, 103.784], ["M5", 6.924, 103.784], ["M5", 12.3, 103.784], ["M5", 17.676, 103.784], ["M5", 23.052, 103.784], ["M5", 28.428, 103.784], ["M5", 33.804, 103.784],
  ["M5", 39.18, 103.784], ["M5", 44.556, 103.784], ["M5", 49.932, 103.784], ["M5", 55.308, 103.784], ["M5", 60.684, 103.784], ["M5", 66.06, 103.784], ["M5", 71.436, 103.784],
  ["M5", 76.812, 103.784], ["M5", 82.188, 103.784], ["M5", 87.564, 103.784], ["M5", 92.94, 103.784], ["M5", 98.316, 103.784], ["M5", 103.692, 103.784], ["M5", 109.068, 103.784],
  ["M5", 114.444, 103.784], ["M5", 119.82, 103.784], ["M5", 125.196, 103.784], ["M5", 130.572, 103.784], ["M5", 135.948, 103.784], ["M5", 141.324, 103.784], ["M5", 146.7, 103.784],
  ["M5", 152.076, 103.784], ["M5", 157.452, 103.784], ["M5", 162.828, 103.784], ["M5", 168.204, 103.784], ["M5", 173.58, 103.784], ["M5", 178.956, 103.784], ["M5", 184.332, 103.784],
  ["M5", 1.548, 125.384], ["M5", 6.924, 125.384], ["M5", 12.3, 125.384], ["M5", 17.676, 125.384], ["M5", 23.052, 125.384], ["M5", 28.428, 125.384], ["M5", 33.804, 125.384],
  ["M5", 39.18, 125.384], ["M5", 44.556, 125.384], ["M5", 49.932, 125.384], ["M5", 55.308, 125.384], ["M5", 60.684, 125.384], ["M5", 66.06, 125.384], ["M5", 71.436, 125.384],
  ["M5", 76.812, 125.384], ["M5", 82.188, 125.384], ["M5", 87.564, 125.384], ["M5", 92.94, 125.384], ["M5", 98.316, 125.384], ["M5", 103.692, 125.384], ["M5", 109.068, 125.384],
  ["M5", 114.444, 125.384], ["M5", 119.82, 125.384], ["M5", 125.196, 125.384], ["M5", 130.572, 125.384], ["M5", 135.948, 125.384], ["M5", 141.324, 125.384], ["M5", 146.7, 125.384],
  ["M5", 152.076, 125.384], ["M5", 157.452, 125.384], ["M5", 162.828, 125.384], ["M5", 168.204, 125.384], ["M5", 173.58, 125.384], ["M5", 178.956, 125.384], ["M5", 184.332, 125.384],
]
sources.VSS = [
  ["M5", 1.212, 14.184], ["M5", 6.588, 14.184], ["M5", 11.964, 14.184], ["M5", 17.34, 14.184], ["M5", 33.468, 14.184], ["M5", 38.844, 14.184], ["M5", 44.22, 14.184],
  ["M5", 49.596, 14.184], ["M5", 54.972, 14.184], ["M5", 60.348, 14.184], ["M5", 65.724, 14.184], ["M5", 76.476, 14.184], ["M5", 81.852, 14.184], ["M5", 87.228, 14.184],
  ["M5", 92.604, 14.184], ["M5", 97.98, 14.184], ["M5", 103.356, 14.184], ["M5", 108.732, 14.184], ["M5", 124.86, 14.184], ["M5", 130.236, 14.184], ["M5", 135.612, 14.184],
  ["M5", 140.988, 14.184], ["M5", 146.364, 14.184], ["M5", 151.74, 14.184], ["M5", 157.116, 14.184], ["M5", 173.244, 14.184], ["M5", 178.62, 14.184], ["M5", 183.996, 14.184],
  ["M5", 1.212, 35.784], ["M5", 6.588, 35.784], ["M5", 11.964, 35.784], ["M5", 17.34, 35.784], ["M5", 33.468, 35.784], ["M5", 38.844, 35.784], ["M5", 44.22, 35.784],
  ["M5", 49.596, 35.784], ["M5", 54.972, 35.784], ["M5", 60.348, 35.784], ["M5", 65.724, 35.784], ["M5", 76.476, 35.784], ["M5", 81.852, 35.784], ["M5", 87.228, 35.784],
  ["M5", 92.604, 35.784], ["M5", 97.98, 35.784], ["M5", 103.356, 35.784], ["M5", 108.732, 35.784], ["M5", 124.86, 35.784], ["M5", 130.236, 35.784], ["M5", 135.612, 35.784],
  ["M5", 140.988, 35.784], ["M5", 146.364, 35.784], ["M5", 151.74, 35.784], ["M5", 157.116, 35.784], ["M5", 173.244, 35.784], ["M5", 178.62, 35.784], ["M5", 183.996, 35.784],
  ["M5", 1.212, 57.384], ["M5", 6.588, 57.384], ["M5", 11.964, 57.384], ["M5", 17.34, 57.384], ["M5", 33.468, 57.384], ["M5", 38.844, 57.384], ["M5", 44.22, 57.384],
  ["M5", 49.596, 57.384], ["M5", 54.972, 57.384], ["M5", 60.348, 57.384], ["M5", 65.724, 57.384], ["M5", 76.476, 57.384], ["M5", 81.852, 57.384], ["M5", 87.228, 57.384],
  ["M5", 92.604, 57.384], ["M5", 97.98, 57.384], ["M5", 103.356, 57.384], ["M5", 108.732, 57.384], ["M5", 124.86, 57.384], ["M5", 130.236, 57.384], ["M5", 135.612, 57.384],
  ["M5", 140.988, 57.384], ["M5", 146.364, 57.384], ["M5", 151.74, 57.384], ["M5", 157.116, 57.384], ["M5", 173.244, 57.384], ["M5", 178.62, 57.384], ["M5", 183.996, 57.384],
  ["M5", 1.212, 78.984], ["M5", 6.588, 78.984], ["M5", 11.964, 78.984], ["M5", 17.34, 78.984], ["M5", 33.468, 78.984], ["M5", 38.844, 78.984], ["M5", 44.22, 78.984],
  ["M5", 49.596, 78.984], ["M5", 54.972, 78.984], ["M5", 60.348, 78.984], ["M5", 65.724, 78.984], ["M5", 76.476, 78.984], ["M5", 81.852, 78.984], ["M5", 87.228, 78.984],
  ["M5", 92.604, 78.984], ["M5", 97.98, 78.984], ["M5", 103.356, 78.984], ["M5", 108.732, 78.984], ["M5", 124.86, 78.984], ["M5", 130.236, 78.984], ["M5", 135.612, 78.984],
  ["M5", 140.988, 78.984], ["M5", 146.364, 78.984], ["M5", 151.74, 78.984], ["M5", 157.116, 78.984], ["M5", 173.244, 78.984], ["M5", 178.62, 78.984], ["M5", 183.996, 78.984],
  ["M5", 1.212, 100.584], ["M5", 6.588, 100.584], ["M5", 11.964, 100.584], ["M5", 17.34, 100.584], ["M5", 33.468, 100.584], ["M5", 38.844, 100.584], ["M5", 44.22, 100.584],
  ["M5", 49.596, 100.584], ["M5", 54.972, 100.584], ["M5", 60.348, 100.584], ["M5", 65.724, 100.584], ["M5", 76.476, 100.584], ["M5", 81.852, 100.584], ["M5", 87.228, 100.584],
  ["M5", 92.604, 100.584], ["M5", 97.98, 100.584], ["M5", 103.356, 100.584], ["M5", 108.732, 100.584], ["M5", 124.86, 100.584], ["M5", 130.236, 100.584], ["M5", 135.612, 100.584],
  ["M5", 140.988, 100.584], ["M5", 146.364, 100.584], ["M5", 151.74, 100.584], ["M5", 157.116, 100.584], ["M5", 173.244, 100.584], ["M5", 178.62, 100.584], ["M5", 183.996, 100.584],
  ["M5", 1.212, 122.184], ["M5", 6.588, 122.184], ["M5", 11.964, 122.184], ["M5", 17.34, 122.184], ["M5", 33.468, 122.184], ["M5", 38.844, 122.184], ["M5", 44.22, 122.184],
  ["M5", 49.596, 122.184], ["M5", 54.972, 122.184], ["M5", 60.348, 122.184], ["M5", 65.724, 122.184], ["M5", 76.476, 122.184], ["M5", 81.852, 122.184], ["M5", 87.228, 122.184],
  ["M5", 92.604, 122.184], ["M5", 97.98, 122.184], ["M5", 103.356, 122.184], ["M5", 108.732, 122.184], ["M5", 124.86, 122.184], ["M5", 130.236, 122.184], ["M5", 135.612, 122.184],
  ["M5", 140.988, 122.184], ["M5", 146.364, 122.184], ["M5", 151.74, 122.184], ["M5", 157.116, 122.184], ["M5", 173.244, 122.184], ["M5", 178.62, 122.184], ["M5", 183.996, 122.184],
]
