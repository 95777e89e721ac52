# ============================================================================
# pdn.tcl  Top power grid with an M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells and mesh
# ----------------------------------------------------------------------------
# M6 and M7 carry the top's signals over the banks, so the grid has no straps
# there. The M8 pitch keeps the via stacks into each bank strap at most
# 25 um apart. Each stack from M5 to M8 holds its cuts to a few rows, so its
# M6 and M7 pads stay under the deck's 0.64 um maximum width on M6; the full
# width of the M8 strap left 1.6 um pads (M6.W.2).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# A via stack from each M8 strap lands on every bank M5 strap that it
# crosses.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

# ----------------------------------------------------------------------------
# FIFO and journal macros
# ----------------------------------------------------------------------------
define_pdn_grid -name memories -macro -cells [list $fifo_master $journal_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
