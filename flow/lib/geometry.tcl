# ============================================================================
# geometry.tcl  Units, rounding and queries for the floorplans
# ============================================================================

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc round_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "geometry: no site $name"
}

# Instances of one master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Area of standard cells and of macros, in um2
proc design_areas {} {
  set cells  0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } else {
      set cells [expr {$cells + $size}]
    }
  }
  return [list $cells $macros]
}

# Port objects of a list of name patterns
proc ports_of {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[get_ports -quiet $pattern]
  }
  return $found
}
