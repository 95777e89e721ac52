# ============================================================================
# route.tcl  Top global and detailed routing, antenna repair
# ============================================================================

source flow/hwb_top/settings.tcl
set database $::env(BUILD_DIR)/4_cts.odb
set corners  $repair_corners
source flow/lib/setup.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjust} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}

# ============================================================================
# Global route
# ============================================================================
# No overflow is accepted: a route that cannot close stops the stage here,
# with its congestion report, before any detailed routing.
global_route -congestion_report_file $reports/5_route_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_groute

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas on global routes
# ----------------------------------------------------------------------------
if {[check_antennas -report_file $reports/5_route_antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
  check_placement -verbose
}

# ============================================================================
# Detailed route
# ============================================================================
set_thread_count $route_threads
detailed_route -output_drc $reports/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# Scan hops between table registers on different gated branches lost up to
# 54 ps of hold at FF once routed, after meeting it on global routes.
foreach vt $barred_vts {
  unset_dont_use [get_lib_cells *_ASAP7_75t_[string map {VT ""} $vt]]
}
layout_routed_repair $hold_margin [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]

# The repair moves register clocks for timing, and the routed wires spread
# the tree further, so it is evened out to its skew limit here.
layout_even_clocks $routed_skew [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
set_thread_count $::env(THREADS)

set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

write_db  $build/5_route.odb
write_def $build/5_route.def

# ============================================================================
# Reports
# ============================================================================
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 5_route
report_clocks 5_route $corners
