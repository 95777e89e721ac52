# ============================================================================
# taps.tcl  Well taps for rows that the tap placer misses
# ============================================================================

# The tap placer leaves rows shorter than about 14 um beside macros without
# a tap. Each such row gets taps here, one at its start and one every
# distance after, so cells and fill in channels keep the well-tap rule.
proc tap_bare_rows {master distance} {
  set block [ord::get_db_block]
  set tap   [[ord::get_db] findMaster $master]
  set step  [ord::microns_to_dbu $distance]
  set width [$tap getWidth]

  set taps {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
      lappend taps [$inst getBBox]
    }
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    foreach tap_box $taps {
      if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }

    set site [[$row getSite] getWidth]
    set pitch [expr {($step / $site) * $site}]
    for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $pitch} {
      set name "TAP_[$row getName]_$added"
      set inst [odb::dbInst_create $block $tap $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      incr added
    }
  }
  puts "taps: $added taps in rows without one"
  return $added
}
