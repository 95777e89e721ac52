# ============================================================================
# final.tcl  Bank fill, netlist, parasitics and sign-off timing
# ============================================================================

source flow/hwb_bank/settings.tcl
set database $::env(BUILD_DIR)/5_route.odb
set corners  $repair_corners
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Fill
# ============================================================================
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v
scan_write_chains $build/scan_chains.tsv $scan_chains

# ============================================================================
# Parasitics and timing
# ============================================================================
# The kit has one set of extraction rules, so one extraction serves every
# corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner [string tolower $corner] $build/6_final.spef
}

report_stage 6_final
report_clocks 6_final $corners
