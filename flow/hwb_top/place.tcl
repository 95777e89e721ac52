# ============================================================================
# place.tcl  Top placement with ideal clocks
# ============================================================================

source flow/hwb_top/settings.tcl
set database $::env(BUILD_DIR)/2_floorplan.odb
source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/geometry.tcl

read_flow_sdc
layout_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjust} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}

# ----------------------------------------------------------------------------
# Region of the hazard table
# ----------------------------------------------------------------------------
# Left free, the placer spread the table's registers along the middle
# channel from the west strip to the east strip, so its gated clock nets
# spanned 330 um and its broadcast nets took 700 ps of buffers. Its
# registers stay in the west strip between the FIFO column and the journal,
# beside the lookup pins and the mouth of the middle channel, and the logic
# around them follows.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set west   [tcl::mathfunc::min {*}[lmap inst [instances_of $bank_master] {[$inst getBBox] xMin}]]
set low    [tcl::mathfunc::max {*}[lmap inst [instances_of $fifo_master] {[$inst getBBox] yMax}]]
set high   [tcl::mathfunc::min {*}[lmap inst [instances_of $journal_master] {[$inst getBBox] yMin}]]
set region [odb::dbRegion_create $block table]
odb::dbBox_create $region [$core xMin] $low $west $high
set group   [odb::dbGroup_create $region table]
set members 0
foreach inst [$block getInsts] {
  if {[regexp $table_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
puts [format "place: the table region holds %d cells, x up to %.2f um, y %.2f to %.2f um" $members [um $west] [um $low] [um $high]]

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
