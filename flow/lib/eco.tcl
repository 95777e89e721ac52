# ============================================================================
# eco.tcl  Net bookkeeping for incremental repair of a routed design
# ============================================================================

# Master, place and nets of every instance, before an edit
proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $snapshot
}

# Nets whose pins were added, removed, resized or moved since the snapshot
proc eco_touched_nets {snapshot} {
  set block   [ord::get_db_block]
  set touched [dict create]
  set seen    [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $snapshot $name] && [lrange [dict get $snapshot $name] 0 1] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name item} $snapshot {
    if {![dict exists $seen $name]} {
      foreach net [lindex $item 2] {
        dict set touched $net 1
      }
    }
  }

  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Wires of the touched nets go, so the router lays them again
proc eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of $count nets taken up"
  return $count
}

# Parasitics of a corner from the last sign-off run where it left them,
# else from an own extraction
proc eco_read_parasitics {corners folder} {
  global build platform
  set own 0
  foreach corner $corners {
    set found [glob -nocomplain -directory $folder -- "*[string tolower $corner]*.spef" "*[string toupper $corner]*.spef"]
    set scope {}
    if {[llength $corners] > 1} {
      set scope [list -corner [string tolower $corner]]
    }
    if {[llength $found] > 0} {
      read_spef {*}$scope [lindex $found 0]
      puts "eco: $corner parasitics from [lindex $found 0]"
    } else {
      if {!$own} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/6_eco_input.spef
        set own 1
      }
      read_spef {*}$scope $build/6_eco_input.spef
      puts "eco: $corner parasitics from an own extraction"
    }
  }
}
