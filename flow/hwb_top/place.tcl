# ============================================================================
# place.tcl  Top placement with ideal clocks
# ============================================================================

source flow/hwb_top/settings.tcl
set database $::env(BUILD_DIR)/2_floorplan.odb
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

read_flow_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjust} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Placement lays the hazard table out by bit while its clock is gated by
# entry, so the registers behind one gate lie along the whole middle channel.
# The gate is copied into each group of them, which keeps its branch short
# and its clock close to theirs, so that its enable keeps most of the cycle.
split_clock_gates ICG* $gate_reach
global_connect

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
