# ============================================================================
# place.tcl  Top placement with ideal clocks
# ============================================================================

source flow/hwb_top/settings.tcl
set database $::env(BUILD_DIR)/2_floorplan.odb
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

read_flow_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjust} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}

# ----------------------------------------------------------------------------
# Hazard table region
# ----------------------------------------------------------------------------
# Placement lays the table out by bit along the middle channel, while its
# clock is gated by entry, so every entry's gated branch spanned the whole
# table and the table's clock gates missed setup by 51.4 ps in the first
# build of e9483fd. The table's registers are kept in the west strip above
# the FIFO macros, in line with the floorplan.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block table]
odb::dbBox_create $region [expr {int($table_box_x0 * $dbu)}] [expr {int($table_box_y0 * $dbu)}] \
  [expr {int($table_box_x1 * $dbu)}] [expr {int($table_box_y1 * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match {u_table.*} [$inst getName]]} {
    $region addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch $scan_chains $scan_first $scan_band

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Every port meets a buffer before any logic, scan ports included.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup
detailed_placement
check_placement -verbose

source flow/lib/landing.tcl
check_macros {R0 MX MY}
check_supplies

write_db  $build/3_place.odb
write_def $build/3_place.def
set inner  [scan_read_chains [file join [file dirname $build] hwb_bank scan_chains.tsv]]
set traced [dict create core_clk [concat $bank_chains [dict get $scan_chains core_clk]] host_clk [dict get $scan_chains host_clk]]
scan_write_chains $build/scan_chains.tsv $traced [dict create $bank_master $inner]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 3_place

global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
