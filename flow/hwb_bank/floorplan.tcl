# ============================================================================
# floorplan.tcl  Bank outline, slot macros, pins, taps and grid
# ============================================================================

source flow/hwb_bank/settings.tcl
source flow/lib/setup.tcl
source flow/lib/geometry.tcl
source flow/lib/taps.tcl
source flow/lib/report.tcl

read_verilog $build/1_synth.v
link_design $design
check_withdrawn $withdrawn
read_sdc $::env(SDC_FILE)

# ============================================================================
# Outline
# ============================================================================
set site       [find_site asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set srams       [instances_of $sram_master]
set sram        [[ord::get_db] findMaster $sram_master]
set sram_width  [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

lassign [design_areas] cell_area macro_area

# Slot pairs in columns along each edge. The low macro of a pair is mirrored
# so that its pins face the high macro across the slot channel, and both sit
# where their pins land on M4 and M5 tracks. The width is set by the
# columns, the height by the utilization over macros and cells.
set track      0.048
set pair_width [expr {2 * $sram_width + $slot_channel}]
set low_x      {}
set high_x     {}
for {set column 0} {$column < $slots_per_row} {incr column} {
  set x    [expr {$column * ($pair_width + $slot_gap)}]
  set low  [expr {[round_up [expr {$x - 0.008}] $track] + 0.008}]
  set high [round_up [expr {$low + $sram_width + $slot_channel}] $track]
  lappend low_x  $low
  lappend high_x $high
}
set width  [round_up [expr {[lindex $high_x end] + $sram_width}] $site_width]
set height [expr {($macro_area + $cell_area) / ($utilization * $width)}]
set height [round_up [expr {max($height, 2 * $sram_height + 20.0)}] $row_height]

# The top keeps its channels between banks at their width only if the bank
# lies on its M4 and M5 tracks in both orientations. The width is a whole
# number of tracks, and the height lies 12 or 36 nm over one, where the
# mirrored north banks meet the tracks 12 um above the south banks.
set width [round_up $width $track]
while {abs(fmod($height, $track) - 0.012) > 1e-6 && abs(fmod($height, $track) - 0.036) > 1e-6} {
  set height [expr {$height + $row_height}]
}

puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um" \
        $cell_area $macro_area $width $height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# Scan cells take the place of the plain flip-flops before any register is
# given a region.
source flow/lib/scan_swap.tcl

# ============================================================================
# Slot macros
# ============================================================================
# Slots 0 to 3 stand along the south edge and 4 to 7 along the north edge,
# both rows flush with the core edge.
set north [round_down [expr {$height - $sram_height}] $track]

foreach inst $srams {
  if {![regexp $slot_pattern [$inst getName] -> slot half]} {
    error "floorplan: [$inst getName] names no slot"
  }
  set column [expr {$slot % $slots_per_row}]
  set y      [expr {$slot < $slots_per_row ? 0.0 : $north}]
  if {$half eq "low"} {
    set x      [lindex $low_x $column]
    set orient MY
  } else {
    set x      [lindex $high_x $column]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Channels
# ============================================================================
set band_low  [expr {$sram_height + $row_halo}]
set band_high [expr {$north - $row_halo}]

# ============================================================================
# Slot registers
# ============================================================================
# The address and enable registers of each slot are held in a region at the
# mouth of its channel, so that their nets reach the slot's two macros only
# and never cross the band.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set mouth_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp $slot_registers [$inst getName] -> slot]} {
    dict lappend mouth_registers $slot $inst
  }
}

dict for {slot registers} $mouth_registers {
  set column [expr {$slot % $slots_per_row}]
  set x_low  [expr {[lindex $low_x $column] + $sram_width - $mouth_margin}]
  set x_high [expr {[lindex $high_x $column] + $mouth_margin}]
  if {$slot < $slots_per_row} {
    set y_low  $band_low
    set y_high [expr {$band_low + $mouth_depth}]
  } else {
    set y_low  [expr {$band_high - $mouth_depth}]
    set y_high $band_high
  }

  set region [odb::dbRegion_create $block slot_$slot]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region slot_$slot]
  foreach inst $registers {
    $group addInst $inst
  }
}
puts "floorplan: [llength [join [dict values $mouth_registers]]] slot registers held at the channel mouths"

# ============================================================================
# Pins
# ============================================================================
set west [ports_of $west_pins]
set east [ports_of $east_pins]

# Side pins take the whole edge between the macro rows, every second track.
set pin_low  [expr {$sram_height + $pin_margin}]
set pin_high [expr {$north - $pin_margin}]
set_io_pin_constraint -pin_names $west -region left:$pin_low-$pin_high
set_io_pin_constraint -pin_names $east -region right:$pin_low-$pin_high

# The clock enters at the middle of the north edge on M5, which passes over
# the macros. The pin reaches 1 um into the bank, because the top's wire
# onto a pin of the least length ran into the bank's obstruction beside it.
place_pin -pin_name $clock_pin -layer M5 -location [list [round_down [expr {$width / 2}] $track] $height] \
  -pin_size $clock_pin_size -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps and channel blockages
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo
tap_bare_rows $tap_master $tap_distance

# The slot channels carry the macro wires and hold no cells. Their short
# rows keep the taps at both ends, so that fill can go in later, and a hard
# blockage covers the rest of each row. It stops short of the taps because
# the legalizer refuses fixed cells under a hard blockage.
foreach y_low [list 0.0 $north] {
  set y_high [expr {$y_low + $sram_height}]
  for {set column 0} {$column < $slots_per_row} {incr column} {
    set x_low  [expr {[lindex $low_x $column] + $sram_width}]
    set x_high [lindex $high_x $column]
    set centre [expr {($x_low + $x_high) / 2}]
    foreach inst [instances_of $tap_master] {
      set box [$inst getBBox]
      if {[um [$box yMin]] < $y_low || [um [$box yMax]] > $y_high} {
        continue
      }
      if {[um [$box xMax]] <= $centre && [um [$box xMax]] > $x_low} {
        set x_low [um [$box xMax]]
      }
      if {[um [$box xMin]] >= $centre && [um [$box xMin]] < $x_high} {
        set x_high [um [$box xMin]]
      }
    }
    create_blockage -region [list $x_low $y_low $x_high $y_high]
  }
}

# ============================================================================
# Power grid
# ============================================================================
source flow/hwb_bank/pdn.tcl

write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_stage 2_floorplan
