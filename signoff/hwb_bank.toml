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
# landing rows crosses it: near both bank edges and every sixth of the bank
# height between them, at most 20.7 um apart. The sources are those landings
# as bank 0 (south row, R0) sees them, one row of landings after another, so
# the drop along the straps between landings is counted here.
# scripts/power_sources.tcl writes them from the top's and the bank's DEF.
[power]
sources.VDD = [
  ["M5", 1.548, 2], ["M5", 6.924, 2], ["M5", 12.3, 2], ["M5", 17.676, 2], ["M5", 23.052, 2], ["M5", 28.428, 2], ["M5", 33.804, 2],
  ["M5", 39.18, 2], ["M5", 44.556, 2], ["M5", 49.932, 2], ["M5", 55.308, 2], ["M5", 60.684, 2], ["M5", 66.06, 2], ["M5", 71.436, 2],
  ["M5", 76.812, 2], ["M5", 82.188, 2], ["M5", 87.564, 2], ["M5", 92.94, 2], ["M5", 98.316, 2], ["M5", 103.692, 2], ["M5", 109.068, 2],
  ["M5", 114.444, 2], ["M5", 119.82, 2], ["M5", 125.196, 2], ["M5", 130.572, 2], ["M5", 135.948, 2], ["M5", 141.324, 2], ["M5", 146.7, 2],
  ["M5", 152.076, 2], ["M5", 157.452, 2], ["M5", 162.828, 2], ["M5", 168.204, 2], ["M5", 173.58, 2], ["M5", 178.956, 2], ["M5", 184.332, 2],
  ["M5", 1.548, 19.19], ["M5", 6.924, 19.19], ["M5", 12.3, 19.19], ["M5", 17.676, 19.19], ["M5", 23.052, 19.19], ["M5", 28.428, 19.19], ["M5", 33.804, 19.19],
  ["M5", 39.18, 19.19], ["M5", 44.556, 19.19], ["M5", 49.932, 19.19], ["M5", 55.308, 19.19], ["M5", 60.684, 19.19], ["M5", 66.06, 19.19], ["M5", 71.436, 19.19],
  ["M5", 76.812, 19.19], ["M5", 82.188, 19.19], ["M5", 87.564, 19.19], ["M5", 92.94, 19.19], ["M5", 98.316, 19.19], ["M5", 103.692, 19.19], ["M5", 109.068, 19.19],
  ["M5", 114.444, 19.19], ["M5", 119.82, 19.19], ["M5", 125.196, 19.19], ["M5", 130.572, 19.19], ["M5", 135.948, 19.19], ["M5", 141.324, 19.19], ["M5", 146.7, 19.19],
  ["M5", 152.076, 19.19], ["M5", 157.452, 19.19], ["M5", 162.828, 19.19], ["M5", 168.204, 19.19], ["M5", 173.58, 19.19], ["M5", 178.956, 19.19], ["M5", 184.332, 19.19],
  ["M5", 1.548, 39.98], ["M5", 6.924, 39.98], ["M5", 12.3, 39.98], ["M5", 17.676, 39.98], ["M5", 23.052, 39.98], ["M5", 28.428, 39.98], ["M5", 33.804, 39.98],
  ["M5", 39.18, 39.98], ["M5", 44.556, 39.98], ["M5", 49.932, 39.98], ["M5", 55.308, 39.98], ["M5", 60.684, 39.98], ["M5", 66.06, 39.98], ["M5", 71.436, 39.98],
  ["M5", 76.812, 39.98], ["M5", 82.188, 39.98], ["M5", 87.564, 39.98], ["M5", 92.94, 39.98], ["M5", 98.316, 39.98], ["M5", 103.692, 39.98], ["M5", 109.068, 39.98],
  ["M5", 114.444, 39.98], ["M5", 119.82, 39.98], ["M5", 125.196, 39.98], ["M5", 130.572, 39.98], ["M5", 135.948, 39.98], ["M5", 141.324, 39.98], ["M5", 146.7, 39.98],
  ["M5", 152.076, 39.98], ["M5", 157.452, 39.98], ["M5", 162.828, 39.98], ["M5", 168.204, 39.98], ["M5", 173.58, 39.98], ["M5", 178.956, 39.98], ["M5", 184.332, 39.98],
  ["M5", 1.548, 60.77], ["M5", 6.924, 60.77], ["M5", 12.3, 60.77], ["M5", 17.676, 60.77], ["M5", 23.052, 60.77], ["M5", 28.428, 60.77], ["M5", 33.804, 60.77],
  ["M5", 39.18, 60.77], ["M5", 44.556, 60.77], ["M5", 49.932, 60.77], ["M5", 55.308, 60.77], ["M5", 60.684, 60.77], ["M5", 66.06, 60.77], ["M5", 71.436, 60.77],
  ["M5", 76.812, 60.77], ["M5", 82.188, 60.77], ["M5", 87.564, 60.77], ["M5", 92.94, 60.77], ["M5", 98.316, 60.77], ["M5", 103.692, 60.77], ["M5", 109.068, 60.77],
  ["M5", 114.444, 60.77], ["M5", 119.82, 60.77], ["M5", 125.196, 60.77], ["M5", 130.572, 60.77], ["M5", 135.948, 60.77], ["M5", 141.324, 60.77], ["M5", 146.7, 60.77],
  ["M5", 152.076, 60.77], ["M5", 157.452, 60.77], ["M5", 162.828, 60.77], ["M5", 168.204, 60.77], ["M5", 173.58, 60.77], ["M5", 178.956, 60.77], ["M5", 184.332, 60.77],
  ["M5", 1.548, 81.56], ["M5", 6.924, 81.56], ["M5", 12.3, 81.56], ["M5", 17.676, 81.56], ["M5", 23.052, 81.56], ["M5", 28.428, 81.56], ["M5", 33.804, 81.56],
  ["M5", 39.18, 81.56], ["M5", 44.556, 81.56], ["M5", 49.932, 81.56], ["M5", 55.308, 81.56], ["M5", 60.684, 81.56], ["M5", 66.06, 81.56], ["M5", 71.436, 81.56],
  ["M5", 76.812, 81.56], ["M5", 82.188, 81.56], ["M5", 87.564, 81.56], ["M5", 92.94, 81.56], ["M5", 98.316, 81.56], ["M5", 103.692, 81.56], ["M5", 109.068, 81.56],
  ["M5", 114.444, 81.56], ["M5", 119.82, 81.56], ["M5", 125.196, 81.56], ["M5", 130.572, 81.56], ["M5", 135.948, 81.56], ["M5", 141.324, 81.56], ["M5", 146.7, 81.56],
  ["M5", 152.076, 81.56], ["M5", 157.452, 81.56], ["M5", 162.828, 81.56], ["M5", 168.204, 81.56], ["M5", 173.58, 81.56], ["M5", 178.956, 81.56], ["M5", 184.332, 81.56],
  ["M5", 1.548, 102.35], ["M5", 6.924, 102.35], ["M5", 12.3, 102.35], ["M5", 17.676, 102.35], ["M5", 23.052, 102.35], ["M5", 28.428, 102.35], ["M5", 33.804, 102.35],
  ["M5", 39.18, 102.35], ["M5", 44.556, 102.35], ["M5", 49.932, 102.35], ["M5", 55.308, 102.35], ["M5", 60.684, 102.35], ["M5", 66.06, 102.35], ["M5", 71.436, 102.35],
  ["M5", 76.812, 102.35], ["M5", 82.188, 102.35], ["M5", 87.564, 102.35], ["M5", 92.94, 102.35], ["M5", 98.316, 102.35], ["M5", 103.692, 102.35], ["M5", 109.068, 102.35],
  ["M5", 114.444, 102.35], ["M5", 119.82, 102.35], ["M5", 125.196, 102.35], ["M5", 130.572, 102.35], ["M5", 135.948, 102.35], ["M5", 141.324, 102.35], ["M5", 146.7, 102.35],
  ["M5", 152.076, 102.35], ["M5", 157.452, 102.35], ["M5", 162.828, 102.35], ["M5", 168.204, 102.35], ["M5", 173.58, 102.35], ["M5", 178.956, 102.35], ["M5", 184.332, 102.35],
  ["M5", 1.548, 119.54], ["M5", 6.924, 119.54], ["M5", 12.3, 119.54], ["M5", 17.676, 119.54], ["M5", 23.052, 119.54], ["M5", 28.428, 119.54], ["M5", 33.804, 119.54],
  ["M5", 39.18, 119.54], ["M5", 44.556, 119.54], ["M5", 49.932, 119.54], ["M5", 55.308, 119.54], ["M5", 60.684, 119.54], ["M5", 66.06, 119.54], ["M5", 71.436, 119.54],
  ["M5", 76.812, 119.54], ["M5", 82.188, 119.54], ["M5", 87.564, 119.54], ["M5", 92.94, 119.54], ["M5", 98.316, 119.54], ["M5", 103.692, 119.54], ["M5", 109.068, 119.54],
  ["M5", 114.444, 119.54], ["M5", 119.82, 119.54], ["M5", 125.196, 119.54], ["M5", 130.572, 119.54], ["M5", 135.948, 119.54], ["M5", 141.324, 119.54], ["M5", 146.7, 119.54],
  ["M5", 152.076, 119.54], ["M5", 157.452, 119.54], ["M5", 162.828, 119.54], ["M5", 168.204, 119.54], ["M5", 173.58, 119.54], ["M5", 178.956, 119.54], ["M5", 184.332, 119.54],
]
sources.VSS = [
  ["M5", 1.212, 5.2], ["M5", 6.588, 5.2], ["M5", 11.964, 5.2], ["M5", 17.34, 5.2], ["M5", 33.468, 5.2], ["M5", 38.844, 5.2], ["M5", 44.22, 5.2],
  ["M5", 49.596, 5.2], ["M5", 54.972, 5.2], ["M5", 60.348, 5.2], ["M5", 65.724, 5.2], ["M5", 76.476, 5.2], ["M5", 81.852, 5.2], ["M5", 87.228, 5.2],
  ["M5", 92.604, 5.2], ["M5", 97.98, 5.2], ["M5", 103.356, 5.2], ["M5", 108.732, 5.2], ["M5", 124.86, 5.2], ["M5", 130.236, 5.2], ["M5", 135.612, 5.2],
  ["M5", 140.988, 5.2], ["M5", 146.364, 5.2], ["M5", 151.74, 5.2], ["M5", 157.116, 5.2], ["M5", 173.244, 5.2], ["M5", 178.62, 5.2], ["M5", 183.996, 5.2],
  ["M5", 1.212, 22.39], ["M5", 6.588, 22.39], ["M5", 11.964, 22.39], ["M5", 17.34, 22.39], ["M5", 33.468, 22.39], ["M5", 38.844, 22.39], ["M5", 44.22, 22.39],
  ["M5", 49.596, 22.39], ["M5", 54.972, 22.39], ["M5", 60.348, 22.39], ["M5", 65.724, 22.39], ["M5", 76.476, 22.39], ["M5", 81.852, 22.39], ["M5", 87.228, 22.39],
  ["M5", 92.604, 22.39], ["M5", 97.98, 22.39], ["M5", 103.356, 22.39], ["M5", 108.732, 22.39], ["M5", 124.86, 22.39], ["M5", 130.236, 22.39], ["M5", 135.612, 22.39],
  ["M5", 140.988, 22.39], ["M5", 146.364, 22.39], ["M5", 151.74, 22.39], ["M5", 157.116, 22.39], ["M5", 173.244, 22.39], ["M5", 178.62, 22.39], ["M5", 183.996, 22.39],
  ["M5", 1.212, 43.18], ["M5", 6.588, 43.18], ["M5", 11.964, 43.18], ["M5", 17.34, 43.18], ["M5", 33.468, 43.18], ["M5", 38.844, 43.18], ["M5", 44.22, 43.18],
  ["M5", 49.596, 43.18], ["M5", 54.972, 43.18], ["M5", 60.348, 43.18], ["M5", 65.724, 43.18], ["M5", 76.476, 43.18], ["M5", 81.852, 43.18], ["M5", 87.228, 43.18],
  ["M5", 92.604, 43.18], ["M5", 97.98, 43.18], ["M5", 103.356, 43.18], ["M5", 108.732, 43.18], ["M5", 124.86, 43.18], ["M5", 130.236, 43.18], ["M5", 135.612, 43.18],
  ["M5", 140.988, 43.18], ["M5", 146.364, 43.18], ["M5", 151.74, 43.18], ["M5", 157.116, 43.18], ["M5", 173.244, 43.18], ["M5", 178.62, 43.18], ["M5", 183.996, 43.18],
  ["M5", 1.212, 63.97], ["M5", 6.588, 63.97], ["M5", 11.964, 63.97], ["M5", 17.34, 63.97], ["M5", 33.468, 63.97], ["M5", 38.844, 63.97], ["M5", 44.22, 63.97],
  ["M5", 49.596, 63.97], ["M5", 54.972, 63.97], ["M5", 60.348, 63.97], ["M5", 65.724, 63.97], ["M5", 76.476, 63.97], ["M5", 81.852, 63.97], ["M5", 87.228, 63.97],
  ["M5", 92.604, 63.97], ["M5", 97.98, 63.97], ["M5", 103.356, 63.97], ["M5", 108.732, 63.97], ["M5", 124.86, 63.97], ["M5", 130.236, 63.97], ["M5", 135.612, 63.97],
  ["M5", 140.988, 63.97], ["M5", 146.364, 63.97], ["M5", 151.74, 63.97], ["M5", 157.116, 63.97], ["M5", 173.244, 63.97], ["M5", 178.62, 63.97], ["M5", 183.996, 63.97],
  ["M5", 1.212, 84.76], ["M5", 6.588, 84.76], ["M5", 11.964, 84.76], ["M5", 17.34, 84.76], ["M5", 33.468, 84.76], ["M5", 38.844, 84.76], ["M5", 44.22, 84.76],
  ["M5", 49.596, 84.76], ["M5", 54.972, 84.76], ["M5", 60.348, 84.76], ["M5", 65.724, 84.76], ["M5", 76.476, 84.76], ["M5", 81.852, 84.76], ["M5", 87.228, 84.76],
  ["M5", 92.604, 84.76], ["M5", 97.98, 84.76], ["M5", 103.356, 84.76], ["M5", 108.732, 84.76], ["M5", 124.86, 84.76], ["M5", 130.236, 84.76], ["M5", 135.612, 84.76],
  ["M5", 140.988, 84.76], ["M5", 146.364, 84.76], ["M5", 151.74, 84.76], ["M5", 157.116, 84.76], ["M5", 173.244, 84.76], ["M5", 178.62, 84.76], ["M5", 183.996, 84.76],
  ["M5", 1.212, 105.55], ["M5", 6.588, 105.55], ["M5", 11.964, 105.55], ["M5", 17.34, 105.55], ["M5", 33.468, 105.55], ["M5", 38.844, 105.55], ["M5", 44.22, 105.55],
  ["M5", 49.596, 105.55], ["M5", 54.972, 105.55], ["M5", 60.348, 105.55], ["M5", 65.724, 105.55], ["M5", 76.476, 105.55], ["M5", 81.852, 105.55], ["M5", 87.228, 105.55],
  ["M5", 92.604, 105.55], ["M5", 97.98, 105.55], ["M5", 103.356, 105.55], ["M5", 108.732, 105.55], ["M5", 124.86, 105.55], ["M5", 130.236, 105.55], ["M5", 135.612, 105.55],
  ["M5", 140.988, 105.55], ["M5", 146.364, 105.55], ["M5", 151.74, 105.55], ["M5", 157.116, 105.55], ["M5", 173.244, 105.55], ["M5", 178.62, 105.55], ["M5", 183.996, 105.55],
  ["M5", 1.212, 122.74], ["M5", 6.588, 122.74], ["M5", 11.964, 122.74], ["M5", 17.34, 122.74], ["M5", 33.468, 122.74], ["M5", 38.844, 122.74], ["M5", 44.22, 122.74],
  ["M5", 49.596, 122.74], ["M5", 54.972, 122.74], ["M5", 60.348, 122.74], ["M5", 65.724, 122.74], ["M5", 76.476, 122.74], ["M5", 81.852, 122.74], ["M5", 87.228, 122.74],
  ["M5", 92.604, 122.74], ["M5", 97.98, 122.74], ["M5", 103.356, 122.74], ["M5", 108.732, 122.74], ["M5", 124.86, 122.74], ["M5", 130.236, 122.74], ["M5", 135.612, 122.74],
  ["M5", 140.988, 122.74], ["M5", 146.364, 122.74], ["M5", 151.74, 122.74], ["M5", 157.116, 122.74], ["M5", 173.244, 122.74], ["M5", 178.62, 122.74], ["M5", 183.996, 122.74],
]

# ----------------------------------------------------------------------------
# Bench at the bank's own ports
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "hwb_bank_tb"
files    = ["tb/hwb_bank_tb.sv"]
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=reset +seed=3"]
