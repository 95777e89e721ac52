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
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Stream fields of the table entries
# ----------------------------------------------------------------------------
# An entry's stream register feeds only the stream mux in front of the
# sequencer, so placement pulls it to the mux, and the entry's gated clock
# branch follows it along the middle channel (to x = 290 um in the first
# build of e9483fd, with the table's clock gates missing setup). Each stream
# register is held at the centre of its entry's other registers while the
# rest is placed again around it, which brings the mux beside the table.
set block   [ord::get_db_block]
set entries [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_table\.g_tag\\\[(\d+)\\\]\.(\w+)} [$inst getName] -> entry field]
      && [[$inst getMaster] isSequential]} {
    dict lappend entries $entry [list $inst $field]
  }
}
set held {}
dict for {entry items} $entries {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach item $items {
    lassign $item inst field
    if {$field ne "stream_q"} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  foreach item $items {
    lassign $item inst field
    if {$field eq "stream_q"} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "place: [llength $held] stream registers held in [dict size $entries] table entries"
global_placement -incremental -timing_driven -routability_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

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
