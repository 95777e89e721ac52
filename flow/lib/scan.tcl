# ============================================================================
# scan.tcl  Scan chains stitched by location, and their trace
# ============================================================================

# ============================================================================
# Netlist walks
# ============================================================================
proc scan_signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The clock port behind a register clock pin, through clock gates, buffers
# and inverters
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set name   [[$source getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[llength [scan_signal_iterms $source INPUT]] == 1} {
      set net [[lindex [scan_signal_iterms $source INPUT] 0] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port behind [$inst getName]"
}

# The second stage of a synchronizer: a register whose D pin the first stage
# reaches, directly or through buffers, inverters and one gate (the
# synchronous reset). Where copies of the second stage share the first, the
# one first by name is taken.
proc scan_next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set stages [dict create]
  set front  [list $net]
  for {set depth 0} {$depth < 8 && [llength $front] > 0 && [dict size $stages] == 0} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set load   [$iterm getInst]
        set master [$load getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set stages $load 1
          }
          continue
        }
        if {[$master isBlock]} {
          continue
        }
        foreach out [scan_signal_iterms $load OUTPUT] {
          if {[$out getNet] ne "NULL"} {
            lappend next_front [$out getNet]
          }
        }
      }
    }
    set front $next_front
  }
  if {[dict size $stages] == 0} {
    return NULL
  }
  set names [dict create]
  foreach stage [dict keys $stages] {
    dict set names [$stage getName] $stage
  }
  return [dict get $names [lindex [lsort [dict keys $names]] 0]]
}

# ============================================================================
# Stitching
# ============================================================================
# chains: a dict of clock port to the chain numbers of that clock. The
# registers of each clock are cut into those chains along a serpentine over
# bands of the die, so each chain stays in one part of it. A synchronizer's
# first stage is kept right ahead of its second stage, so that its output
# reaches that stage alone and no chain ends on it.
proc scan_stitch {chains first_stage_pattern band} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend registers [scan_clock_of $inst] $inst
    }
  }

  dict for {clock numbers} $chains {
    if {![dict exists $registers $clock]} {
      error "scan: no scan register on $clock"
    }
    set members [dict get $registers $clock]

    # Units of one register, or a synchronizer's two stages
    set paired [dict create]
    set units  {}
    foreach inst $members {
      if {![regexp $first_stage_pattern [$inst getName]]} {
        continue
      }
      set second [scan_next_stage $inst]
      if {$second eq "NULL"} {
        error "scan: no second stage behind [$inst getName]"
      }
      dict set paired $inst 1
      dict set paired $second 1
      lappend units [list $inst $second]
    }
    foreach inst $members {
      if {![dict exists $paired $inst]} {
        lappend units [list $inst]
      }
    }

    # Serpentine order
    set keyed {}
    foreach unit $units {
      lassign [[lindex $unit 0] getLocation] x y
      set row [expr {int($y / ($band * $dbu))}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $unit]
    }
    # lsort is a stable merge sort, so rows keep their order along x
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    # Cut into chains of even length
    set total [llength $members]
    set count [llength $numbers]
    set index 0
    set taken 0
    set chain_units [dict create]
    foreach item $keyed {
      set unit [lindex $item 2]
      if {$taken >= ($index + 1) * $total / double($count) && $index < $count - 1} {
        incr index
      }
      dict lappend chain_units [lindex $numbers $index] {*}$unit
      incr taken [llength $unit]
    }

    dict for {number order} $chain_units {
      scan_connect $number $order
    }
    puts "scan: $total registers on $clock in chains $numbers"
  }
}

proc scan_connect {number order} {
  set block [ord::get_db_block]

  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set net     [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $net
  }

  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan: [$inst getName] is stitched already"
    }
    $si connect $net
    set net [scan_output_net $inst QN]
  }

  # The RTL ties the output low until stitching. Its tie cell goes once it
  # drives nothing.
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set old      [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set driver [scan_driver $old]
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 && $driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    } elseif {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
}

# ============================================================================
# Trace
# ============================================================================
# From a net, through buffers and inverters, to the one scan input, block
# scan input or scan output port that it feeds. Returns {kind object parity}.
proc scan_follow {net parity} {
  set found {}
  set queue [list [list $net $parity]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[$mterm getName] eq "SI"} {
          lappend found [list register $inst $parity]
        }
        continue
      }
      if {[$master isBlock]} {
        if {[string match scan_in* [$mterm getName]]} {
          lappend found [list block $iterm $parity]
        }
        continue
      }
      set name [$master getName]
      if {[regexp {^(BUF|HB)} $name]} {
        set next [[lindex [scan_signal_iterms $inst OUTPUT] 0] getNet]
        lappend queue [list $next $parity]
      } elseif {[regexp {^INV} $name]} {
        set next [[lindex [scan_signal_iterms $inst OUTPUT] 0] getNet]
        lappend queue [list $next [expr {!$parity}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: [$net getName] reaches [llength $found] chain ends"
  }
  return [lindex $found 0]
}

# Reads a block's chain file into a dict of chain to {length parity}
proc scan_read_chains {file} {
  set chains  [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] chain clock length inverting
    if {$chain eq "chain"} {
      continue
    }
    dict set chains $chain [list $length $inverting]
  }
  close $channel
  return $chains
}

# Writes one row a chain: number, clock, registers, whether scan_out is the
# inverse of what entered scan_in, and the first and last register. Chains
# through blocks count the block's registers and inversions too.
proc scan_write_chains {file chains {blocks {}}} {
  set block [ord::get_db_block]
  set rows  {}
  dict for {clock numbers} $chains {
    foreach number $numbers {
      lappend rows [list $number $clock]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  set out [open $file w]
  puts $out [join {chain clock length inverting first last} \t]
  foreach row $rows {
    lassign $row number clock
    set net    [[$block findBTerm "scan_in\[$number\]"] getNet]
    set parity 0
    set length 0
    set first  ""
    set last   ""
    while {1} {
      lassign [scan_follow $net $parity] kind object parity
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$number\]"} {
          error "scan: chain $number ends at [$object getName]"
        }
        break
      }
      if {$kind eq "block"} {
        set inst  [$object getInst]
        set pin   [[$object getMTerm] getName]
        regexp {\[(\d+)\]} $pin -> inner
        set data  [dict get $blocks [[$inst getMaster] getName]]
        lassign [dict get $data $inner] inner_length inner_parity

        # Copy b of a block with n chains carries chains n*b to n*b+n-1
        if {[regexp {(\d+)$} [$inst getName] -> copy] && $number != $copy * [dict size $data] + $inner} {
          error "scan: chain $number enters [$inst getName] on $pin"
        }
        incr length $inner_length
        set parity [expr {$parity ^ $inner_parity}]
        if {$first eq ""} {
          set first "[$inst getName]/$pin"
        }
        set last "[$inst getName]/scan_out\[$inner\]"
        set net  [[$inst findITerm "scan_out\[$inner\]"] getNet]
        continue
      }
      incr length
      set parity [expr {!$parity}]
      if {$first eq ""} {
        set first [$object getName]
      }
      set last [$object getName]
      set net  [[$object findITerm QN] getNet]
    }
    # Names as the Verilog netlist spells them, without odb's escapes
    set first [string map {\\ ""} $first]
    set last  [string map {\\ ""} $last]
    puts $out [join [list $number $clock $length $parity $first $last] \t]
  }
  close $out
  puts "scan: chains written to $file"
}
