# ============================================================================
# setup.tcl  Kit, libraries and wire values for every stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
set kit      $::env(KIT_DIR)
set build    $::env(BUILD_DIR)
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Macro list
# ----------------------------------------------------------------------------
set macros    [split [string trim [read [open $kit/macros.txt]]] \n]
set withdrawn [split [string trim [read [open $kit/withdrawn.txt]]] \n]

foreach name $withdrawn {
  if {$name in $macros} {
    error "setup: withdrawn macro $name is still in the kit list"
  }
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
# A stage after the floorplan takes them from the database of the stage
# before.
if {[info exists database]} {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach name $macros {
    read_lef $kit/lef/$name.lef
  }
  foreach block $blocks {
    read_lef [file join [file dirname $build] $block views $block.lef]
  }
}

# ----------------------------------------------------------------------------
# Timing views at the slow corner
# ----------------------------------------------------------------------------
if {![info exists corner]} {
  set corner SS
}

foreach vt $vts {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    read_liberty $lib
  }
}

# The SRAMs have one typical view, which stands for every corner and takes
# the larger derate in the constraints.
foreach name $macros {
  read_liberty $kit/lib/$name.lib
}
foreach block $blocks {
  read_liberty [file join [file dirname $build] $block views ${block}_[string tolower $corner].lib]
}

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Withdrawn shapes
# ----------------------------------------------------------------------------
proc check_withdrawn {names} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $names} {
      error "setup: [$inst getName] instances the withdrawn macro $master"
    }
  }
}
