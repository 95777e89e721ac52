# ============================================================================
# eco.tcl  Top timing ECO on the routed database
# ============================================================================

source flow/hwb_top/settings.tcl
set database $::env(BUILD_DIR)/6_final.odb
set corners  $repair_corners
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl

# Repair works to port budgets tightened by the margin, and the reports at
# the end read the plain ones.
set ::clock_tree_built 1
read_flow_sdc $port_margin
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjust} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}

# ============================================================================
# Timing on the layout's own extraction
# ============================================================================
# The stage reads no sign-off output, so that a clean build makes the same
# layout before and after its sign-off run.
eco_read_parasitics $corners $build/no_signoff_parasitics
report_stage 6_eco_before

# ============================================================================
# Repair
# ============================================================================
remove_fillers
set before [eco_snapshot]

global_route -start_incremental

# Repair may take out a port's buffer on a late path (dr_ready at the first
# top sign-off), and every port must meet a buffer before logic. Hold repair
# may size a port buffer to a hold buffer (HB), which still counts. The
# routing stage leaves port nets untouchable, so a bare one is opened for the
# insertion and closed again.
set port_buffer BUFx4_ASAP7_75t_R
foreach port [get_ports -quiet *] {
  set bterm [[ord::get_db_block] findBTerm [get_name $port]]
  set net   [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name eco_port -net_name eco_port_net
    $net setDoNotTouch 1
    puts "eco: buffer put back on [get_name $port]"
  }
}

# SLVT cells are free here as in the routing stage's repair on extracted
# parasitics, which this stage follows.
foreach vt $barred_vts {
  unset_dont_use [get_lib_cells *_ASAP7_75t_[string map {VT ""} $vt]]
}
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set touched [eco_touched_nets $before]
eco_destroy_wires $touched
global_route -end_incremental

# ============================================================================
# Routing and fill
# ============================================================================
set_thread_count $route_threads
detailed_route -output_drc $reports/6_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set_thread_count $::env(THREADS)

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db      $build/6_eco.odb
write_def     $build/6_eco.def
write_verilog $build/6_eco.v

# ============================================================================
# Reports
# ============================================================================
read_flow_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner $corners {
  read_spef -corner [string tolower $corner] $build/6_eco.spef
}
report_stage 6_eco
report_clocks 6_eco $corners
