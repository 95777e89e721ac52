# ============================================================================
# views.tcl  Abstract LEF or one corner's Liberty of a block
# ============================================================================

# One session writes one view, with one corner loaded, because a session
# with several corners gives every Liberty view the slow clock-to-output.

source flow/hwb_bank/settings.tcl

set view     $::env(VIEW)
set database $::env(BUILD_DIR)/$::env(STAGE).odb
if {$view ne "lef"} {
  set corner [string toupper $view]
}
source flow/lib/setup.tcl

set views $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The constraints are read without their driving cells, which the model
# would otherwise count into every arc from the clock port.
set source [open $::env(SDC_FILE)]
set text   [read $source]
close $source

set copy [open $views/$design.$view.sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy

read_sdc $views/$design.$view.sdc
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
