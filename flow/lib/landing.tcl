# ============================================================================
# landing.tcl  Macro legality and supply connection checks
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A block is legal when it is placed or fixed, lies inside the core, sits on
# the manufacturing grid, keeps an allowed orientation and overlaps no other
# block.
proc check_macros {orients} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}

  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]

    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni $orients} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }

  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "landing: $fault"
  }
  if {[llength $faults] > 0} {
    error "landing: [llength $faults] illegal macro placements"
  }
  puts "landing: [expr {[llength $boxes] / 2}] macros legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance, macros and taps included, must reach a
# supply net that carries special wiring.
proc check_supplies {} {
  set block  [ord::get_db_block]
  set open   0
  set pins   0

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0} {
        incr open
        if {$open <= 20} {
          puts "landing: [$inst getName]/[[$iterm getMTerm] getName] reaches no supply grid"
        }
      }
    }
  }

  if {$pins == 0} {
    error "landing: no supply pin found"
  }
  if {$open > 0} {
    error "landing: $open of $pins supply pins unconnected"
  }
  puts "landing: $pins supply pins connected"
}
