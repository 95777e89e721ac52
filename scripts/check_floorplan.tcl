# ============================================================================
# check_floorplan.tcl  Placed design and flow settings against floorplan targets
# ============================================================================

# ============================================================================
# Targets
# ============================================================================
# The outline is rounded to whole rows and sites and the macros to the track
# grid, so utilization may lie 2 points and the aspect 0.02 off the target.
set targets(hwb_bank) {
  utilization      0.52
  utilization_tol  0.02
  top_layer        M5
  supply_layer     M5
  slvt_share       0.32
  chains           4
  sram_orients     {R0 MY}
  pins             {wr_* west lk_* west lo_* west dc_* east do_* east core_clk north}
}
set targets(hwb_top) {
  aspect           1.6
  aspect_tol       0.02
  channel_max      12.0
  top_layer        M7
  supply_layer     M9
  slvt_share       0.32
  chains           22
  corner_reach     25.0
  pins             {wr_* west rd_* west dr_* east st_* south pf_n south scan_* south}
}

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {![info exists targets($level)]} {
  puts "FLOORPLAN FAIL: CHECK_LEVEL must be hwb_bank or hwb_top, not '$level'"
  exit 1
}
array set target $targets($level)

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs, and CHECK_SCAN=stitched once chains must exist
set layout_file   [env_or CHECK_LAYOUT build/$level/3_place.def]
set netlist_file  [env_or CHECK_NETLIST build/$level/1_synth.v]
set settings_file [env_or CHECK_SETTINGS flow/$level/settings.tcl]
set scan_rule     [env_or CHECK_SCAN unstitched]

# ============================================================================
# Results
# ============================================================================
set failures 0

proc result {rule passed text} {
  if {$passed} {
    puts [format "  pass  %-13s %s" $rule $text]
  } else {
    puts [format "  FAIL  %-13s %s" $rule $text]
    incr ::failures
  }
}

# ============================================================================
# Layout
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7

if {[ord::get_db_block] eq "NULL"} {
  if {![file exists $layout_file]} {
    puts "FLOORPLAN FAIL: $layout_file is missing"
    exit 1
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach name {fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$name.lef
  }
  if {$level eq "hwb_top"} {
    read_lef build/hwb_bank/views/hwb_bank.lef
  }
  read_def $layout_file
}

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

puts "floorplan check of $level: [$block getName]"

# ============================================================================
# Flow settings
# ============================================================================
# Settings files hold plain assignments, so a safe interpreter reads them
# without running the flow.
set settings [interp create -safe]
if {[file exists $settings_file]} {
  set channel [open $settings_file]
  set text    [read $channel]
  close $channel
  if {[catch {$settings eval $text} message]} {
    result settings 0 "$settings_file does not read: $message"
  }
} else {
  result settings 0 "$settings_file is missing"
}

proc setting {name} {
  if {[catch {$::settings eval [list set $name]} value]} {
    return ""
  }
  return $value
}

# ============================================================================
# Cells by kind
# ============================================================================
proc physical_only {master} {
  set type [$master getType]
  return [expr {[string match *WELLTAP $type] || [string match *SPACER $type] ||
                [string match ENDCAP* $type] || [string match *ANTENNACELL $type] ||
                [string match FILLER* [$master getName]]}]
}

set macros {}
set logic  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![physical_only $master]} {
    lappend logic $inst
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]

# ============================================================================
# Utilization at the floorplan
# ============================================================================
# The core is sized from the synthesized netlist, so that netlist's cells
# and macros are counted against the core, as the floorplan saw them.
if {[info exists target(utilization)]} {
  set wanted [setting utilization]
  result utilization [expr {$wanted ne "" && abs($wanted - $target(utilization)) < 1e-6}] \
    "flow setting $wanted, target $target(utilization)"

  if {![file exists $netlist_file]} {
    result utilization 0 "$netlist_file is missing"
  } else {
    set area    0.0
    set counted 0
    set channel [open $netlist_file]
    while {[gets $channel line] >= 0} {
      if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> cell name]} {
        continue
      }
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        continue
      }
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr counted
    }
    close $channel
    set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
    if {$counted == 0 || $core_area <= 0} {
      result utilization 0 "no cell of $netlist_file is in the kit, or the core is empty"
    } else {
      set share [expr {$area / $core_area}]
      result utilization [expr {abs($share - $target(utilization)) <= $target(utilization_tol)}] \
        [format "%.1f%% of %.0f um2 by %d synthesized cells and macros (target %.0f%% +- %.0f points)" \
           [expr {100 * $share}] $core_area $counted [expr {100 * $target(utilization)}] [expr {100 * $target(utilization_tol)}]]
    }
  }
}

# ============================================================================
# Macro orientation
# ============================================================================
if {[info exists target(sram_orients)]} {
  set wrong {}
  set srams 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    incr srams
    if {[$inst getOrient] ni $target(sram_orients)} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result orientation [expr {$srams == 16 && ![llength $wrong]}] \
    "$srams slot SRAMs, [llength $wrong] not in $target(sram_orients) [lrange $wrong 0 3]"
}

set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "hwb_bank"} {
    lappend banks $inst
  }
}
if {$level eq "hwb_top"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set wrong  {}
  foreach inst $banks {
    set box  [$inst getBBox]
    set want [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName] [$inst getOrient] (want $want)"
    }
  }
  result orientation [expr {[llength $banks] == 4 && ![llength $wrong]}] \
    "[llength $banks] banks, south row R0 and north row MX; wrong: [join $wrong {, }]"
}

# ============================================================================
# Keep-outs in the slot channels
# ============================================================================
# A channel is the gap between two macros of one row. Only taps, end caps
# and fill may stand in it.
proc row_gaps {instances} {
  set rows {}
  foreach inst $instances {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
  set gaps {}
  dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    for {set i 1} {$i < [llength $members]} {incr i} {
      lassign [lindex $members [expr {$i - 1}]] left_low left_high low high left_name
      lassign [lindex $members $i] right_low right_high right_low_y right_high_y right_name
      lappend gaps [list $left_high $right_low [expr {max($low, $right_low_y)}] [expr {min($high, $right_high_y)}] $left_name $right_name]
    }
  }
  return $gaps
}

if {$level eq "hwb_bank"} {
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend srams $inst
    }
  }
  set channels [row_gaps $srams]
  set intruders {}
  foreach inst $logic {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach gap $channels {
      lassign $gap x_low x_high y_low y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  result keep-out [expr {[llength $channels] > 0 && ![llength $intruders]}] \
    "[llength $channels] channels between slot SRAMs, [llength $intruders] cells inside [lrange $intruders 0 3]"
}

# ============================================================================
# Channels between banks and aspect of the top
# ============================================================================
if {[info exists target(channel_max)]} {
  set widths {}
  foreach gap [row_gaps $banks] {
    lappend widths [um [expr {[lindex $gap 1] - [lindex $gap 0]}]]
  }
  set columns {}
  foreach inst $banks {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax]]
  }
  dict for {x spans} $columns {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend widths [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
    }
  }
  set bad [lmap width $widths { if {$width >= 0 && $width <= $target(channel_max)} continue; set width }]
  result channels [expr {[llength $widths] == 4 && ![llength $bad]}] \
    "[llength $widths] channels between banks, widths [lmap width $widths {format %.2f $width}] um (at most $target(channel_max))"
}

if {[info exists target(aspect)]} {
  set aspect [expr {$die_width / $die_height}]
  result aspect [expr {abs($aspect - $target(aspect)) <= $target(aspect_tol)}] \
    [format "die %.2f x %.2f um, %.3f:1 (target %.1f:1 +- %.2f)" $die_width $die_height $aspect $target(aspect) $target(aspect_tol)]
}

# ============================================================================
# Pin sides
# ============================================================================
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set side ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [dict create \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    }
  }
  return $side
}

foreach {pattern side} $target(pins) {
  set wrong {}
  set found 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr found
    set actual [pin_side $bterm]
    if {$actual ne $side} {
      lappend wrong "[$bterm getName] $actual"
    }
  }
  result pins [expr {$found > 0 && ![llength $wrong]}] \
    "$pattern: $found pins, [llength $wrong] off the $side edge [lrange $wrong 0 2]"
}

if {[info exists target(corner_reach)]} {
  set bterm [$block findBTerm core_clk]
  set near  0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [um [expr {[$box xMin] - [$die xMin]}]]
        set y [um [expr {[$box yMin] - [$die yMin]}]]
        set near [expr {($x < 1.0 || $y < 1.0) && $x <= $target(corner_reach) && $y <= $target(corner_reach)}]
      }
    }
  }
  result pins $near "core_clk on the south or west edge within $target(corner_reach) um of the southwest corner"
}

# ============================================================================
# Routing layers
# ============================================================================
proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 99
  }
  return [$layer getRoutingLevel]
}

set top_level    [level_of $target(top_layer)]
set supply_level [level_of $target(supply_layer)]

foreach name {signal_layers clock_layers} {
  set value [setting $name]
  set ok [regexp {^M(\d+)-M(\d+)$} $value -> low high]
  result layers [expr {$ok && $low >= 1 && [level_of M$high] <= $top_level}] \
    "flow setting $name '$value' within M1-$target(top_layer)"
}

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result layers [expr {![llength $high_pins]}] \
  "[llength $high_pins] signal pins above $target(top_layer) [lrange $high_pins 0 3]"

set high_straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
        lappend high_straps "[$net getName] [$layer getName]"
      }
    }
  }
}
result layers [expr {![llength $high_straps]}] \
  "[llength $high_straps] supply shapes above $target(supply_layer) [lrange [lsort -unique $high_straps] 0 3]"

# ============================================================================
# Threshold mix
# ============================================================================
set slvt 0
foreach inst $logic {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {[llength $logic] ? double($slvt) / [llength $logic] : 1.0}]
result slvt [expr {[llength $logic] > 0 && $share <= $target(slvt_share)}] \
  [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt [llength $logic] [expr {100 * $share}] [expr {100 * $target(slvt_share)}]]

# ============================================================================
# Scan chains
# ============================================================================
# A chain runs from scan_in[i] through scan flip-flops (SI in, QN out), and
# through buffers, inverters and lockup latches, to scan_out[i]. At the top,
# a bank's chain is entered at its scan_in pin and left at its scan_out pin.
proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# The next stage that a net feeds, through buffers, inverters and lockup
# latches: {port NAME}, {flop INST} or {block INST PIN}. The search goes by
# breadth, so a chain's own buffers are found before the functional fan-out
# of its last flip-flop leads anywhere.
proc next_stage {start} {
  set waiting [list $start]
  set seen    [dict create]
  for {set depth 0} {$depth < 32 && [llength $waiting]} {incr depth} {
    set onward {}
    foreach net $waiting {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
          return [list flop $inst]
        }
        if {[$master isBlock] && [string match scan_in* $pin]} {
          return [list block $inst $pin]
        }
        set outputs [single_output $inst]
        set inputs  [llength [lmap other [$inst getITerms] { if {![$other isInputSignal]} continue; set other }]]
        set passes  [expr {![$master isBlock] && ![$master isSequential] && $inputs == 1}]
        set latch   [expr {[string match DLL* [$master getName]] && $pin eq "D"}]
        if {($passes || $latch) && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend onward [[lindex $outputs 0] getNet]
        }
      }
    }
    set waiting $onward
  }
  return {}
}

# The port that clocks a flip-flop, through buffers and clock gates.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set iterm  [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
  }
  return ""
}

proc trace_chain {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list open {} {} ""]
  }
  set net    [$bterm getNet]
  set flops  {}
  set blocks {}
  for {set step 0} {$step < 100000} {incr step} {
    set next [next_stage $net]
    switch -- [lindex $next 0] {
      port {
        return [list [lindex $next 1] $flops $blocks ""]
      }
      flop {
        set inst [lindex $next 1]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      }
      block {
        lassign $next kind inst pin
        lappend blocks "[$inst getName]/$pin"
        set out [string map {scan_in scan_out} $pin]
        set net [[$inst findITerm $out] getNet]
      }
      default {
        return [list open $flops $blocks ""]
      }
    }
    if {$net eq "NULL"} {
      return [list open $flops $blocks ""]
    }
  }
  return [list open $flops $blocks "loop"]
}

set scan_flops 0
foreach inst $logic {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}

set own_flops    0
set open_chains  {}
set chain_faults {}
set lengths      {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  lassign [trace_chain "scan_in\[$chain\]"] end flops blocks loop
  if {$end eq "open" && ![llength $flops] && ![llength $blocks]} {
    lappend open_chains $chain
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end $loop"
  }
  set clocks [lsort -unique [lmap inst $flops { clock_root $inst }]]
  if {[llength $clocks] > 1} {
    lappend chain_faults "chain $chain mixes clocks $clocks"
  }
  if {$level eq "hwb_top"} {
    set bank [expr {$chain / 4}]
    if {$chain < 16 && $blocks ne [list "u_bank_$bank/scan_in\[[expr {$chain % 4}]\]"]} {
      lappend chain_faults "chain $chain passes '$blocks', not u_bank_$bank"
    }
    if {$chain >= 16 && [llength $blocks]} {
      lappend chain_faults "chain $chain enters a bank"
    }
    set domain [expr {$chain >= 20 ? "host_clk" : "core_clk"}]
    if {$chain >= 16 && [llength $clocks] == 1 && $clocks ne $domain} {
      lappend chain_faults "chain $chain on $clocks, not $domain"
    }
  }
  incr own_flops [llength $flops]
  lappend lengths [llength $flops]
}

# The chains of this level are stitched once any of them holds a flip-flop.
# At the top, the bank chains pass through the banks' own pins from the start.
if {$own_flops == 0} {
  set passed [expr {$scan_rule ne "stitched" && ![llength $chain_faults]}]
  result scan $passed "$scan_flops scan flip-flops, chains not stitched yet [join $chain_faults {; }]"
} else {
  if {[llength $open_chains]} {
    lappend chain_faults "chains $open_chains not stitched"
  }
  if {$own_flops != $scan_flops} {
    lappend chain_faults "[expr {$scan_flops - $own_flops}] scan flip-flops on no chain"
  }
  result scan [expr {![llength $chain_faults]}] \
    "[expr {$target(chains) - [llength $open_chains]}] of $target(chains) chains, lengths $lengths; [join [lrange $chain_faults 0 5] {; }]"
}

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
  puts "FLOORPLAN FAIL: $failures rules broken for $level"
  exit 1
}
puts "FLOORPLAN PASS: $level"
exit 0
