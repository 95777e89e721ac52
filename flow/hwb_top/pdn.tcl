# ============================================================================
# pdn.tcl  Top power grid: mesh, strip straps, bank via stacks
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bank rows and columns
# ----------------------------------------------------------------------------
set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set die       [$block getDieArea]
set bank_x    {}
set bank_rows [dict create]
foreach inst [instances_of $bank_master] {
  set box [$inst getBBox]
  lappend bank_x [$box xMin] [$box xMax]
  dict set bank_rows [$box yMin] [list [um [$box yMin]] [um [$box yMax]] [$inst getOrient]]
}
set bank_x_low  [tcl::mathfunc::min {*}$bank_x]
set bank_x_high [tcl::mathfunc::max {*}$bank_x]
lassign [lsort -real -index 0 [dict values $bank_rows]] south_row north_row
set row_height  [expr {[lindex $south_row 1] - [lindex $south_row 0]}]

# ----------------------------------------------------------------------------
# M8 rows
# ----------------------------------------------------------------------------
# Every bank strap gets a landing of each net near both bank edges and one
# every sixth of the bank height between them, 20.7 um apart. VDD leads at
# the bank's south edge and on the lines, VSS at its north edge. The pattern
# is laid out in bank coordinates and mirrored with the north row, so that
# all four banks see their landings at the same places.
set pair_step [expr {$mesh_width + $mesh_spacing}]
set landings  [list $mesh_width]
for {set line 1} {$line < $landing_lines} {incr line} {
  lappend landings [expr {$line * $row_height / $landing_lines - $pair_step / 2}]
}
lappend landings [expr {$row_height - 2 * $mesh_width - $mesh_spacing}]

set m8_pairs {}
foreach key [lsort -integer [dict keys $bank_rows]] {
  lassign [dict get $bank_rows $key] row_low row_high orient
  foreach landing $landings {
    if {$orient eq "MX"} {
      lappend m8_pairs GROUND [expr {$row_high - $landing - $pair_step}]
    } else {
      lappend m8_pairs POWER [expr {$row_low + $landing}]
    }
  }
}

# One pair runs along the middle of the south strip and one along the middle
# of the channel between the bank rows, for the cells there.
lappend m8_pairs POWER [expr {[lindex $south_row 0] / 2 - $pair_step / 2}]
lappend m8_pairs POWER [expr {([lindex $south_row 1] + [lindex $north_row 0]) / 2 - $pair_step / 2}]

# ----------------------------------------------------------------------------
# Mesh and strip straps
# ----------------------------------------------------------------------------
# M6 and M7 carry the top's signals over the banks and through the channels
# between them, so their straps stay in the west and east strips. Blockages
# over the bank columns keep them out of this first pass, which builds the
# upper layers alone, and are removed after it.
set blockages {}
foreach layer {M6 M7} {
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
    $bank_x_low [$die yMin] $bank_x_high [$die yMax]]
}

# Nothing below M6 is built yet, so the check after this pass finds every
# cell cut off.
suppress_message PSM 9098

define_pdn_grid -name mesh -voltage_domains CORE -pins M9

add_pdn_stripe -grid mesh -layer M6 -width $strip_width -spacing $strip_spacing \
  -pitch $m6_pitch -offset $strip_offset -snap_to_grid
add_pdn_stripe -grid mesh -layer M7 -width $strip_width -spacing $strip_spacing \
  -pitch $m7_pitch -offset $strip_offset -snap_to_grid
foreach {first y} $m8_pairs {
  add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch [um [$die yMax]] -offset [format %.3f $y] -starts_with $first -number_of_straps 1 \
    -extend_to_boundary
}
add_pdn_stripe -grid mesh -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

# V6 cuts stand 0.34 um apart across M7, as the deck's V6 spacing asks.
add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid mesh -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
unsuppress_message PSM 9098

# ----------------------------------------------------------------------------
# Rails, M5 straps and via stacks
# ----------------------------------------------------------------------------
# The second pass joins its grids to the mesh wires that the first pass left.
# In the strips the M5 straps rise through the M6 and M7 straps. Elsewhere,
# and into every bank M5 strap, a stack joins M5 to M8 directly. Its cuts are
# held to a few rows so that its M6 and M7 pads stay under the 0.64 um that
# the deck allows on M6. Where only channel and strip cells draw from it,
# fewer rows serve, and they leave more of the crowded channels' M6 tracks
# free. The mesh
# is left undeclared here: as an existing grid it had a V1 cut put on each
# of the banks' rail-end pin squares, with no M1 around the cut.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name rails -voltage_domains CORE

add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -snap_to_grid

add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M5}
add_pdn_connect -grid rails -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid rails -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $channel_rows

# The M4 pads of the M5 straps' rail vias must keep clear of the drain pins
# on the east edge, whose M4 wires end there. A strap 0.11 um from that edge
# left 111 spacing faults at the drain pins that the router could not clear
# (top-route-10), so no strap comes nearer the edge than this.
set dbu            [$block getDbUnitsPerMicron]
set edge_blockage  [odb::dbObstruction_create $block [$tech findLayer M5] \
                      [expr {[$die xMax] - round($pin_keepout * $dbu)}] [$die yMin] [$die xMax] [$die yMax]]

define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

# ----------------------------------------------------------------------------
# FIFO and journal macros
# ----------------------------------------------------------------------------
# Close M5 straps over each register file and the journal land on every one
# of their M4 supply pins near its middle, and reach the strip's M6 straps.
define_pdn_grid -name memories -macro -cells [list $fifo_master $journal_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $memory_pitch -offset $memory_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen
odb::dbObstruction_destroy $edge_blockage
