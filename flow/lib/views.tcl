# ============================================================================
# views.tcl  Abstract, one corner's Liberty, or one mode's SDC
# ============================================================================

# One session writes one view, with one corner loaded, because a session
# with several corners gives every Liberty view the slow clock-to-output.

source flow/$::env(LEVEL)/settings.tcl

set view     $::env(VIEW)
set database $::env(BUILD_DIR)/$::env(STAGE).odb
if {$view in {ss tt ff}} {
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
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Behind the tree the constraints count port delays from the built tree, and
# the routed stages are timed on their extracted parasitics.
set routed [expr {[file exists $build/$::env(STAGE).spef]}]
if {$::env(STAGE) ni {2_floorplan 3_place}} {
  set ::clock_tree_built 1
}

# The timing views read the constraints without their driving cells, which
# the model would otherwise count into every arc from the clock port.
set source [open $::env(SDC_FILE)]
set text   [read $source]
close $source

set copy [open $views/$design.$view.in.sdc w]
foreach line [split $text \n] {
  if {$view eq "func" || $view eq "shift" || ![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy

read_sdc $views/$design.$view.in.sdc
file delete $views/$design.$view.in.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $build/$::env(STAGE).spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
if {$view in {func shift}} {
  write_sdc -no_timestamp $views/$design.$view.sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
