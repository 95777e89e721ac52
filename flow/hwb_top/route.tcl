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
set block [ord::get_db_block]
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

# Every input port meets a buffer before any logic. Repair at placement can
# take one out and hang gates on the port (dr_ready at top-signoff-5), so it
# is put back here, and the port nets are left alone from now on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
      puts "route: buffer put back behind [$bterm getName]"
    }
  }
  $net setDoNotTouch 1
}

layout_repair_price $repair_area_per_period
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
# Clock trees on extracted parasitics
# ----------------------------------------------------------------------------
# The routed wires spread the register trees beyond their built skew, so
# they are evened out to the limit first, and the repair below then mends
# setup and hold against the trees as they stand.
set route_args   [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
                    -top_routing_layer [lindex [split $signal_layers -] 1]]
set extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact]
layout_even_clocks $routed_skew $extract_args $route_args

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# Scan hops between table registers on different gated branches lost up to
# 54 ps of hold at FF once routed, after meeting it on global routes. Every
# net is extracted in full, as for the final report: with most nets priced
# quickly, the repair saw 5 ps of setup slack at scan_out[8] where the final
# extraction gave -21 ps (top-route-12).
foreach vt $barred_vts {
  unset_dont_use [get_lib_cells *_ASAP7_75t_[string map {VT ""} $vt]]
}
layout_routed_repair $hold_margin $extract_args $route_args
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
