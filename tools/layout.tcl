# ============================================================================
# layout.tcl  Layout tool commands beyond OpenROAD's
# ============================================================================

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Failing paths by register, with logic, wire and skew shares
proc layout_failing_paths {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}

# ----------------------------------------------------------------------------
# Price of repair
# ----------------------------------------------------------------------------
# Area that setup repair may spend for one percent of the period, and repair
# that goes on over the ends within reach when the worst end stays missed
proc layout_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period -close_reachable 1
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
proc layout_routed_repair {hold_margin extract_args route_args} {
  repair_routed_timing -hold_margin $hold_margin -extract_args $extract_args -route_args $route_args
}

# ----------------------------------------------------------------------------
# Clock trees on routed wires
# ----------------------------------------------------------------------------
proc layout_even_clocks {max_skew extract_args route_args} {
  repair_clock_tree -max_skew $max_skew -extract_args $extract_args -route_args $route_args
}
