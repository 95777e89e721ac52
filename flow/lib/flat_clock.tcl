# ============================================================================
# flat_clock.tcl  Clock latency of the flat top through the banks
# ============================================================================

# One corner a session. The top and the bank are read as netlists, each
# bank copy with its own parasitics, so every register and memory clock
# pin in the die is timed from the core_clk port.

set platform $::env(PLATFORM_DIR)
set kit      $::env(KIT_DIR)
set corner   [string toupper $::env(CORNER)]
set top      $::env(TOP_DIR)
set bank     $::env(BANK_DIR)
set stage    $::env(STAGE)
set report   $::env(REPORT)

foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach name {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $kit/lib/$name.lib
}

read_verilog $bank/$stage.v
read_verilog $top/$stage.v
link_design hwb_top

read_spef $top/$stage.spef
foreach copy {0 1 2 3} {
  read_spef -path u_bank_$copy $bank/$stage.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Latency at every clock pin
# ============================================================================
set pins [get_pins -hierarchical -filter "is_register_clock == 1"]
foreach name {clk rclk} {
  foreach pin [get_pins -quiet -hierarchical */$name] {
    lappend pins $pin
  }
}

set out [open $report w]
foreach clock {core_clk host_clk} {
  set late_max  -Inf
  set late_min  Inf
  set early_min Inf
  set count     0
  foreach pin $pins {
    set found 0
    foreach object [get_property $pin clocks] {
      if {[get_name $object] eq $clock} {
        set found 1
      }
    }
    if {!$found} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late > $late_max} {
      set late_max $late
      set latest   [get_full_name $pin]
    }
    if {$late < $late_min} {
      set late_min $late
      set earliest [get_full_name $pin]
    }
    set early_min [expr {min($early_min, $early)}]
    incr count
  }
  puts $out [format "%-8s %-3s pins %6d  insertion %6.1f ps  skew %6.1f ps  earliest %6.1f ps (%s)  latest (%s)" \
               $clock $corner $count $late_max [expr {$late_max - $late_min}] $late_min $earliest $latest]
}
close $out
puts [read [open $report]]
