# ============================================================================
# cts.tcl  Top clock trunk, bank H, register trees and repair
# ============================================================================

source flow/hwb_top/settings.tcl
set database $::env(BUILD_DIR)/3_place.odb
set corners  $repair_corners
source flow/lib/setup.tcl
source flow/lib/geometry.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl

read_flow_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjust} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}
set_wire_rc -clock -layer $clock_wire

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Bank clock pins
# ============================================================================
# South banks face the middle channel with their north edge, the mirrored
# north banks with their south edge, so all four pins stand on its two
# sides and the H runs along its middle.
set detached [detach_macro_clocks $bank_master $bank_clock]
set core_net [lindex [lindex $detached 0] 2]

set bank_pins [dict create]
foreach item $detached {
  lassign $item inst pin
  regexp $bank_pattern [$inst getName] -> index
  set box [[$inst findITerm $pin] getBBox]
  dict set bank_pins $index [list [$inst findITerm $pin] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
lassign [dict get $bank_pins 0] - west_x south_y
lassign [dict get $bank_pins 1] - east_x
lassign [dict get $bank_pins 2] - - north_y
set channel_y [expr {($south_y + $north_y) / 2.0}]
set centre_x  [expr {($west_x + $east_x) / 2.0}]
puts [format "clock: bank pins at x %.2f and %.2f, y %.2f and %.2f; H centre %.2f, %.2f" \
        $west_x $east_x $south_y $north_y $centre_x $channel_y]

# ============================================================================
# Register trees
# ============================================================================
# The top's registers and memories get the builder's own trees, which
# balance the gated branches against the free ones, from the pins of both
# clocks. The bank pins are off the net by now.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $max_skew
detailed_placement

set top_roots {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend top_roots $iterm
  }
}

# ============================================================================
# Trunk
# ============================================================================
# The trunk starts beside the pin at the southwest corner and runs up the
# west strip to the middle channel, and east along it to the H centre.
set port_box [[$block findBTerm $clock_pin] getBBox]
set port_x   [expr {[$port_box xMin] / double($dbu)}]
set net      [clock_buffer clk_trunk_0 $clock_root [expr {$port_x + 1.0}] 1.0 $core_net]
set trunk    {clk_trunk_0}

set step 1
for {set y $trunk_step} {$y < $channel_y - $trunk_step / 2.0} {set y [expr {$y + $trunk_step}]} {
  set net [clock_buffer clk_trunk_$step $clock_root $trunk_x $y $net]
  lappend trunk clk_trunk_$step
  incr step
}
set net [clock_buffer clk_trunk_$step $clock_root $trunk_x $channel_y $net]
lappend trunk clk_trunk_$step

set step 0
for {set x [expr {$trunk_x + $trunk_step}]} {$x < $centre_x - $trunk_step / 2.0} {set x [expr {$x + $trunk_step}]} {
  set net [clock_buffer clk_feed_$step $clock_root $x $channel_y $net]
  lappend trunk clk_feed_$step
  incr step
}

# ============================================================================
# H to the banks
# ============================================================================
# Equal wire to each bank: the centre buffer drives two end buffers at the
# same distance, and each end buffer the two pins across the channel from
# it.
set centre [clock_buffer clk_h_centre $clock_root $centre_x $channel_y $net]
set west   [clock_buffer clk_h_west $clock_root $west_x $channel_y $centre]
set east   [clock_buffer clk_h_east $clock_root $east_x $channel_y $centre]
lappend trunk clk_h_centre clk_h_west clk_h_east

dict for {index item} $bank_pins {
  set side [expr {$index % 2 ? $east : $west}]
  [lindex $item 0] connect $side
}
detailed_placement

# ============================================================================
# Balance against the banks
# ============================================================================
# A bank register sees the clock at its pin plus the bank's own tree, as its
# Liberty view gives it. Delay buffers go in front of the top tree, or of
# the H, until the two means lie within the tolerance or the gap changes
# sign.
set bank_tree [block_tree_latency [file join [file dirname $build] hwb_bank views hwb_bank_ss.lib]]
set top_sinks [clock_sinks core_clk [list $bank_master]]
set bank_pin_names {}
dict for {index item} $bank_pins {
  set iterm [lindex $item 0]
  lappend bank_pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set last 0.0
for {set added 0} {$added <= $delay_limit} {incr added} {
  estimate_parasitics -placement
  set top_mean  [mean_arrival $top_sinks]
  set bank_mean [expr {[mean_arrival $bank_pin_names] + $bank_tree + $trunk_allowance}]
  set gap       [expr {$bank_mean - $top_mean}]
  puts [format "clock: top registers %.1f ps, bank registers %.1f ps (pin, %.1f inside and %.1f allowed), gap %.1f ps" \
          $top_mean $bank_mean $bank_tree $trunk_allowance $gap]
  if {abs($gap) < $balance_tolerance || $gap * $last < 0 || $added == $delay_limit} {
    break
  }
  set last $gap
  if {$gap > 0} {
    set pin [lindex $top_roots 0]
  } else {
    set pin [[$block findInst clk_h_centre] findITerm A]
  }
  buffer_before $pin clk_delay_$added $delay_buffer
  lappend trunk clk_delay_$added
}
detailed_placement

# Repair leaves the hand-built trunk, the H and the delay buffers alone
foreach name $trunk {
  set_dont_touch [get_cells $name]
}

# ============================================================================
# Repair behind the trees
# ============================================================================
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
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
