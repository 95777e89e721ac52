# ============================================================================
# final.tcl  Top fill, netlist, parasitics and sign-off timing
# ============================================================================

source flow/hwb_top/settings.tcl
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
set inner  [scan_read_chains [file join [file dirname $build] hwb_bank scan_chains.tsv]]
set traced [dict create core_clk [concat $bank_chains [dict get $scan_chains core_clk]] host_clk [dict get $scan_chains host_clk]]
scan_write_chains $build/scan_chains.tsv $traced [dict create $bank_master $inner]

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
