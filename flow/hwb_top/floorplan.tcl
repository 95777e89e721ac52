# ============================================================================
# floorplan.tcl  Top outline, banks, FIFO and journal macros, pins, grid
# ============================================================================

source flow/hwb_top/settings.tcl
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
set track      0.048

set banks       [instances_of $bank_master]
set bank        [[ord::get_db] findMaster $bank_master]
set bank_width  [um [$bank getWidth]]
set bank_height [um [$bank getHeight]]

# The width holds the west strip, two banks, the channel and the least east
# strip, and the height follows from the aspect ratio. Where the banks are
# taller than that height allows, the width grows with them and the east
# strip takes the rest. A south strip under the banks takes what the
# aspect ratio leaves over the two bank rows.
set rows_height [expr {2 * $bank_height + $bank_channel}]
set least_width [expr {$west_strip + 2 * $bank_width + $bank_channel + $east_least}]
set width       [round_up [expr {max($least_width, $aspect * $rows_height)}] $site_width]
set height      [round_up [expr {$width / $aspect}] $row_height]
set west        [round_down $west_strip $track]
set east        [expr {$width - $west - 2 * $bank_width - $bank_channel}]
set south       [round_down [expr {$height - $rows_height}] $track]

lassign [design_areas] cell_area macro_area
puts [format "floorplan: outline %.3f x %.3f um, west %.2f, east %.2f, south %.2f um, cells %.1f um2, macros %.1f um2" \
        $width $height $west $east $south $cell_area $macro_area]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# Scan cells take the place of the plain flip-flops before any register is
# given a region.
source flow/lib/scan_swap.tcl

# ============================================================================
# Banks
# ============================================================================
# Bank 0 southwest, 1 southeast, 2 northwest, 3 northeast. The north row is
# mirrored about x so that all four clock pins face the middle channel. The
# mirrored banks sit where their M4 pins land on the top's tracks. Both
# channels are rounded down to the tracks, so neither is wider than set.
set mirror_offset [expr {fmod(0.024 - fmod($bank_height, $track) + $track, $track)}]
set north [expr {[round_down [expr {$south + $bank_height + $bank_channel - $mirror_offset}] $track] + $mirror_offset}]
set east_column [round_down [expr {$west + $bank_width + $bank_channel}] $track]

foreach inst $banks {
  if {![regexp $bank_pattern [$inst getName] -> index]} {
    error "floorplan: [$inst getName] names no bank"
  }
  set x      [expr {$index % 2 ? $east_column : $west}]
  set y      [expr {$index < 2 ? $south : $north}]
  set orient [expr {$index < 2 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set channel_low  [expr {$south + $bank_height}]
set channel_high $north

# ============================================================================
# FIFO and journal macros
# ============================================================================
# The four FIFO register files stand in a column beside the write pins, with
# their pins facing west to the host-side registers between them and the
# edge. The journal SRAM sits in the northwest corner, mirrored so that its
# pins face the strip.
set fifos       [instances_of $fifo_master]
set fifo        [[ord::get_db] findMaster $fifo_master]
set fifo_height [um [$fifo getHeight]]
set fifo_stack  [expr {[llength $fifos] * $fifo_height + ([llength $fifos] - 1) * $fifo_gap}]
set fifo_low    [round_down [expr {$south + ($bank_height - $fifo_stack) / 2}] $track]
set fifo_x      [round_up $fifo_column $track]

set y $fifo_low
foreach inst $fifos {
  place_macro -macro_name [$inst getName] -location [list $fifo_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [round_up [expr {$y + $fifo_height + $fifo_gap}] $track]
}
set fifo_high $y

set journal        [[ord::get_db] findMaster $journal_master]
set journal_height [um [$journal getHeight]]
set journal_low    [round_down [expr {$height - $journal_height}] $track]
foreach inst [instances_of $journal_master] {
  place_macro -macro_name [$inst getName] -location [list 0.008 $journal_low] -orientation MY -exact
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================
set write_pins [ports_of {wr_* host_clk}]
set read_pins  [ports_of {rd_*}]
set_io_pin_constraint -pin_names $write_pins -region left:$fifo_low-$fifo_high
set_io_pin_constraint -pin_names $read_pins  -region left:[expr {$fifo_high + $pin_margin}]-[expr {$journal_low - $pin_margin}]

# The clock enters at the southwest corner, next to the PHY that sends it.
place_pin -pin_name $clock_pin -layer M5 -location [list [round_down $pin_margin $track] 0] -force_to_die_boundary

# The drain and status pins stand at even steps along their edges. Left to
# the pin placer they bunched beside their drivers, and the router left
# over 200 markers among the drain pins in the narrow east strip.
proc spread_pins {patterns side layer low high} {
  global width
  set names {}
  foreach port [ports_of $patterns] {
    lappend names [get_name $port]
  }
  set names [lsort -dictionary $names]
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    if {$side eq "right"} {
      set location [list $width $along]
    } else {
      set location [list $along 0]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge, %.2f um apart" [llength $names] $side $pitch]
}

spread_pins $east_pins right M4 $pin_margin [expr {$height - $pin_margin}]
spread_pins $south_pins bottom M5 [expr {2 * $pin_margin + 1.0}] [expr {$width - $pin_margin}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo
tap_bare_rows $tap_master $tap_distance

# ============================================================================
# Power grid
# ============================================================================
source flow/hwb_top/pdn.tcl

write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_stage 2_floorplan
