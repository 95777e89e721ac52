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

# ----------------------------------------------------------------------------
# Clock edges at the registers
# ----------------------------------------------------------------------------
# Sign-off holds register clock pins to 60 ps of slew at TT, which is about
# 67 ps at SS, and the routed trees can leave a long leaf net above it (one
# split gate branch of the table in signoff-11). The buffer or clock gate
# that drives such a net is copied, and the copy, at the centre of the far
# half of the registers, takes that half.
set clock_pin_slew 60.0
set split_nets {}
set block [ord::get_db_block]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= $clock_pin_slew} {
    continue
  }
  set net [[$block findITerm [get_full_name $pin]] getNet]
  if {$net in $split_nets} {
    continue
  }
  set driver {}
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] || [llength $loads] < 2} {
    continue
  }

  # Halves by the wider side of the loads, and the copy takes the one whose
  # centre lies further from the driver
  set rows {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend rows [list $x $y $iterm]
  }
  set xs   [lsort -integer [lmap row $rows {lindex $row 0}]]
  set ys   [lsort -integer [lmap row $rows {lindex $row 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set rows [lsort -integer -index $axis $rows]
  set half [expr {[llength $rows] / 2}]
  lassign [$driver getLocation] driver_x driver_y
  set far  {}
  set gap  -1
  foreach part [list [lrange $rows 0 [expr {$half - 1}]] [lrange $rows $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap row $part {lindex $row 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap row $part {lindex $row 1}]] / [llength $part]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $gap} {
      set far $part
      set gap $distance
    }
  }

  set name   [$driver getName]_split
  set copy   [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$copy findITerm [$mterm getName]] connect $output
    } elseif {[$iterm getNet] ne "NULL"} {
      [$copy findITerm [$mterm getName]] connect [$iterm getNet]
    }
  }
  set x_sum 0
  set y_sum 0
  foreach row $far {
    incr x_sum [lindex $row 0]
    incr y_sum [lindex $row 1]
    [lindex $row 2] disconnect
    [lindex $row 2] connect $output
  }
  $copy setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
  $copy setPlacementStatus PLACED
  lappend split_nets $net $output
  puts "eco: [$net getName] split, [llength $far] of [llength $loads] registers to $name"
}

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

# Setup is repaired 10 ps past zero, because the hold buffers and the new
# wires that follow took about 5 ps back at the table's clock gate enables, from
# +0.5 ps repaired to -4.1 ps routed (top-signoff-38).
set eco_setup_margin 10
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set touched [eco_touched_nets $before]
eco_destroy_wires [lsort -unique [concat $touched $split_nets]]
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
