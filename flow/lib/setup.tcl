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
# Layout tool settings
# ----------------------------------------------------------------------------
if {![info exists ::env(LAYOUT_HOOKS)] || ![file readable $::env(LAYOUT_HOOKS)]} {
  error "setup: LAYOUT_HOOKS names no readable file"
}
source $::env(LAYOUT_HOOKS)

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
# Timing views
# ----------------------------------------------------------------------------
# One corner (SS unless a stage names another), or the corners a stage lists
# for hold repair at SS and FF together.
if {![info exists corners]} {
  if {![info exists corner]} {
    set corner SS
  }
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}

foreach corner $corners {
  set scope {}
  if {[llength $corners] > 1} {
    set scope [list -corner [string tolower $corner]]
  }
  foreach vt $vts {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
      read_liberty {*}$scope $lib
    }
  }

  # The SRAMs have one typical view, which stands for every corner and takes
  # the larger derate in the constraints.
  foreach name $macros {
    read_liberty {*}$scope $kit/lib/$name.lib
  }
  foreach block $blocks {
    read_liberty {*}$scope [file join [file dirname $build] $block views ${block}_[string tolower $corner].lib]
  }
}
set corner [lindex $corners 0]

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

if {[info exists barred_vts]} {
  foreach vt $barred_vts {
    set_dont_use *_ASAP7_75t_[string map {VT ""} $vt]
  }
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

# ----------------------------------------------------------------------------
# Flow constraints
# ----------------------------------------------------------------------------
# The layout reads the functional constraints with scan_en left free, so
# that hold repair also covers the shift paths into the scan inputs. A copy
# without the case analysis on scan_en goes into the build folder. A port
# margin tightens every -max port budget of the copy by that much.
proc read_flow_sdc {{port_margin 0}} {
  global build
  set source [open $::env(SDC_FILE)]
  set text   [read $source]
  close $source

  set copy [open $build/flow.sdc w]
  foreach line [split $text \n] {
    if {[regexp {^\s*set_case_analysis\s.*scan_en} $line]} {
      continue
    }
    if {$port_margin != 0 && [regexp {^(\s*set_(?:input|output)_delay\s.*-max\s+)(\S+)(\s.*)$} $line -> head value tail]} {
      set line "$head\[expr {$value + $port_margin}\]$tail"
    }
    puts $copy $line
  }
  close $copy
  read_sdc $build/flow.sdc
}
