# ============================================================================
# clock.tcl  Hand-built clock trunks and their balance
# ============================================================================

# ============================================================================
# Buffers and loads
# ============================================================================
# Takes the pin of each instance of the masters off its net. Returns the
# pins as {instance pin net}.
proc detach_macro_clocks {masters pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $iterm disconnect
    lappend detached [list $inst $pin $net]
  }
  puts "clock: [llength $detached] block clock pins off the tree"
  return $detached
}

# A clock buffer at a place in um, driven by a net; returns its output net.
# The net takes a name of its own, as a netlist cannot give a wire and an
# instance one name.
proc clock_buffer {name master x y input} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set cell   [[ord::get_db] findMaster $master]
  set inst   [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Moves every input pin of one net to another, but for the pins listed
proc move_loads {from to {keep {}}} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $iterm in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

# A buffer in front of one pin, placed beside it
proc buffer_before {iterm name master} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [$iterm getNet]
  $iterm disconnect
  set output [clock_buffer $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
  $iterm connect $output
  return [[ord::get_db_block] findInst $name]
}

# ============================================================================
# Clock gates by place
# ============================================================================
# Registers of one gated branch in groups that fit in a square of the reach,
# taken in order of x and then of y. Returns lists of pins.
proc gate_groups {iterms reach} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {round($reach * $dbu)}]
  set rows  {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend rows [list $x $y $iterm]
  }

  set columns {}
  set column  {}
  foreach row [lsort -integer -index 0 $rows] {
    if {[llength $column] > 0 && [lindex $row 0] - [lindex $column 0 0] > $limit} {
      lappend columns $column
      set column {}
    }
    lappend column $row
  }
  lappend columns $column

  set groups {}
  foreach column $columns {
    set group {}
    set first 0
    foreach row [lsort -integer -index 1 $column] {
      if {[llength $group] > 0 && [lindex $row 1] - $first > $limit} {
        lappend groups $group
        set group {}
      }
      if {[llength $group] == 0} {
        set first [lindex $row 1]
      }
      lappend group [lindex $row 2]
    }
    lappend groups $group
  }
  return $groups
}

# Splits every clock gate whose registers lie further apart than the reach.
# Each further group of registers gets a copy of the gate, with the same
# clock, enable and test enable, and each gate goes to the centre of its
# group.
proc split_clock_gates {pattern reach} {
  set block  [ord::get_db_block]
  set gates  {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set added 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set groups [gate_groups $loads $reach]
    if {[llength $groups] < 2} {
      continue
    }

    set name [$gate getName]
    set part 0
    foreach group $groups {
      if {$part == 0} {
        set copy $gate
        set net  $output
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_part$part]
        set net  [odb::dbNet_create $block ${name}_part${part}_gclk]
        $net setSigType [$output getSigType]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        incr added
      }
      incr part

      set x_sum 0
      set y_sum 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        if {$net ne $output} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      $copy setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $copy setPlacementStatus PLACED
    }
  }
  puts "clock: $added clock gate copies for branches wider than $reach um"
  return $added
}

# ============================================================================
# Latency
# ============================================================================
# Mean late arrival of the clock at a list of pin names
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers and memories of one clock, hardened blocks
# left out
proc clock_sinks {clock blocks} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK clk rclk wclk}} {
        continue
      }
      if {[$iterm getNet] eq "NULL" || [regexp {^(ICG|BUF|INV)} [$master getName]]} {
        continue
      }
      set pin "[$inst getName]/[$mterm getName]"
      set clocks [get_property [get_pins $pin] clocks]
      foreach object $clocks {
        if {[get_name $object] eq $clock} {
          lappend sinks $pin
          break
        }
      }
    }
  }
  return $sinks
}

# Tree delay inside a hardened block, the mean of the least and largest
# clock tree paths in its Liberty view
proc block_tree_latency {lib} {
  set channel [open $lib]
  set text    [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    # The dot stands for the opening brace of the table
    set pattern "timing_type : $kind;\\s*cell_rise\\(\[^)\]*\\)\\s*.\\s*values\\(\"(\[0-9.eE+-\]+)"
    if {![regexp $pattern $text -> value]} {
      error "clock: no $kind in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
