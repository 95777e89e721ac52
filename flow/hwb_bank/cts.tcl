# ============================================================================
# cts.tcl  Bank clock tree, hold and setup repair
# ============================================================================

source flow/hwb_bank/settings.tcl
set database $::env(BUILD_DIR)/3_place.odb
set corners  $repair_corners
source flow/lib/setup.tcl
source flow/lib/report.tcl

read_flow_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjust} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}

# ============================================================================
# Clock tree
# ============================================================================
# The tree is estimated on M5, its own layer, and not with the platform's
# clock wire, which is nearly three times as resistive.
set_wire_rc -clock -layer $clock_wire

# The SRAM clock pins stay on the tree while it is built. The builder gives
# each one a leaf of its own on the register tree, balanced with the
# registers, where pins hung on the finished tree missed them by 155 ps.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $max_skew
detailed_placement

# ============================================================================
# Repair behind the tree
# ============================================================================
# The port budgets count from the mean clock arrival, which the constraints
# take from the built tree once this flag is set.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db  $build/4_cts.odb
write_def $build/4_cts.def

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_stage 4_cts
report_clocks 4_cts $corners
