# ============================================================================
# flat_timing.tcl  Flat timing of one mode and corner
# ============================================================================

# The netlists of every level are linked into one design, each bank copy
# with its own parasitics, so paths and clocks are timed through the banks
# as they are built rather than through the bank's Liberty view.

# ============================================================================
# Limits
# ============================================================================
set insertion_limit 600.0
set skew_limit      100.0

# ============================================================================
# Inputs
# ============================================================================
set level     $::env(FLAT_LEVEL)
set mode      $::env(FLAT_MODE)
set corner    [string toupper $::env(FLAT_CORNER)]
set sdc_file  $::env(FLAT_SDC)
set netlists  $::env(FLAT_NETLISTS)
set spef_file $::env(FLAT_SPEF)
set work      $::env(FLAT_WORK)
set report    $::env(FLAT_REPORT)
set bank_spef [expr {[info exists ::env(FLAT_BANK_SPEF)] ? $::env(FLAT_BANK_SPEF) : ""}]
set nldm      $::env(PLATFORM_DIR)/lib/NLDM

set label [format "%-8s %-5s %-2s" $level $mode $corner]
set out   [open $report w]

proc verdict {passed text} {
  set line [format "%s  %-4s  %s" $::label [expr {$passed ? "PASS" : "FAIL"}] $text]
  puts $::out $line
  puts $line
  if {!$passed} {
    incr ::failures
  }
}
set failures 0

proc stop {text} {
  verdict 0 $text
  close $::out
  exit 1
}

set inputs [concat $netlists [list $spef_file $sdc_file]]
if {$level eq "hwb_top"} {
  lappend inputs $bank_spef
}
foreach file $inputs {
  if {$file eq "" || ![file exists $file]} {
    stop "input missing: '$file'"
  }
  puts "read: $file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M}])"
}

# ============================================================================
# Libraries
# ============================================================================
# The kit's ICG cells pass their clock arc only under a 'when' condition on
# ENA and SE, and the timer then passes no edge where SE is held at 1 (the
# shift mode), so the gated registers would go untimed. Run-time copies of
# the sequential libraries without that condition are read instead.
file mkdir $work/lib
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [lsort [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $found]} {
      stop "no $group $vt Liberty at $corner in $nldm"
    }
    set library [lindex $found 0]
    if {$group eq "SEQ"} {
      set channel [open $library]
      set text    [read $channel]
      close $channel
      set library $work/lib/[file tail $library]
      set channel [open $library w]
      puts -nonewline $channel [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text ""]
      close $channel
    }
    read_liberty $library
  }
}
foreach name {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $nldm/$name.lib
}

# ============================================================================
# Instances named after nets
# ============================================================================
# Where an instance bears the name of a net, the timer reads the nodes of
# that net in the SPEF (net:1, net:2 ...) as pins of the instance and drops
# them, so the net loses its parasitics. Such instances are renamed in
# run-time copies of the netlist and the SPEF.
proc rename_clashes {netlist spef tag} {
  set channel [open $netlist]
  set lines   [split [read $channel] \n]
  close $channel

  set nets      [dict create]
  set instances [dict create]
  foreach line $lines {
    if {[regexp {^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?([^\s;]+)\s*;} $line -> name]} {
      dict set nets $name 1
    } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\S+)\s+\(} $line -> cell name] && $cell ne "module"} {
      dict set instances $name 1
    }
  }
  set clashes {}
  foreach name [dict keys $instances] {
    if {[dict exists $nets $name]} {
      lappend clashes $name
    }
  }
  if {![llength $clashes]} {
    return [list $netlist $spef]
  }
  puts "flat: [llength $clashes] instances of $netlist share a net's name: [lrange $clashes 0 9]"
  lappend ::clash_names {*}$clashes

  # Netlist copy
  set renamed [dict create]
  foreach name $clashes {
    dict set renamed $name ${name}_cell
  }
  set copy {}
  foreach line $lines {
    if {[regexp {^(\s*[A-Za-z_]\w*\s+)(\S+)(\s+\(.*)$} $line -> head name tail] && [dict exists $renamed $name]} {
      set line $head[dict get $renamed $name]$tail
    }
    lappend copy $line
  }
  set new_netlist $::work/${tag}.v
  set channel [open $new_netlist w]
  puts -nonewline $channel [join $copy \n]
  close $channel

  # SPEF copy: of the two name-map entries of a clashing name, the one that
  # heads no D_NET is the instance.
  set channel [open $spef]
  set text    [read $channel]
  close $channel
  set start [string first "\n*NAME_MAP" $text]
  if {$start < 0} {
    stop "$spef has no name map, so its instances can't be renamed"
  }
  set end [string first "\n*PORTS" $text $start]
  set net_start [string first "\n*D_NET" $text $start]
  if {$end < 0 || ($net_start >= 0 && $net_start < $end)} {
    set end $net_start
  }
  set header [string range $text 0 $end]
  set body   [string range $text [expr {$end + 1}] end]
  set entries [dict create]
  foreach line [split $header \n] {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [dict exists $renamed $name]} {
      dict lappend entries $name $index
    }
  }
  foreach name $clashes {
    set changed 0
    if {[dict exists $entries $name]} {
      foreach index [dict get $entries $name] {
        if {[string first "*D_NET *$index " $body] < 0} {
          set header [string map [list "\n*$index $name\n" "\n*$index [dict get $renamed $name]\n"] $header]
          incr changed
        }
      }
    }
    if {$changed != 1} {
      stop "instance $name is not told apart from its net in $spef"
    }
  }
  set new_spef $::work/${tag}.spef
  set channel [open $new_spef w]
  puts -nonewline $channel $header
  puts -nonewline $channel $body
  close $channel
  return [list $new_netlist $new_spef]
}

# ============================================================================
# Netlists and parasitics
# ============================================================================
set clash_names {}
if {$level eq "hwb_top"} {
  lassign $netlists top_netlist bank_netlist
  lassign [rename_clashes $top_netlist $spef_file top] top_netlist spef_file
  lassign [rename_clashes $bank_netlist $bank_spef bank] bank_netlist bank_spef
  set netlists [list $top_netlist $bank_netlist]
} else {
  lassign [rename_clashes [lindex $netlists 0] $spef_file bank] netlist spef_file
  set netlists [list $netlist]
}

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

read_spef $spef_file
if {$level eq "hwb_top"} {
  foreach copy {0 1 2 3} {
    if {[get_cells -quiet u_bank_$copy] eq ""} {
      stop "the top netlist has no u_bank_$copy"
    }
    read_spef -path u_bank_$copy $bank_spef
  }
}
foreach file [glob -nocomplain $work/*.spef] {
  file delete $file
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ============================================================================
# Setup and hold
# ============================================================================
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  verdict [expr {$worst >= 0.0}] [format "%-9s WNS %8.1f ps  TNS %9.1f ps" $check $worst $total]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $work/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $work/hold.rpt

# ============================================================================
# Clock insertion and skew
# ============================================================================
# Every register clock pin and every SRAM and register-file clock pin that
# core_clk reaches, inside the banks too. Insertion is the latest late
# arrival from the core_clk port, skew the spread of late arrivals.
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach name {clk wclk rclk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      lappend sinks $pin
    }
  }
}

set latest   -1e30
set earliest 1e30
set count    0
foreach pin $sinks {
  set clocked 0
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "core_clk"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} {
    set latest      $arrival
    set latest_pin  [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest     $arrival
    set earliest_pin [get_full_name $pin]
  }
  incr count
}
if {$count == 0} {
  stop "no clock pin of core_clk found"
}

set skew [expr {$latest - $earliest}]
verdict [expr {$latest <= $insertion_limit}] \
  [format "insertion %6.1f ps at %d core_clk pins (limit %.0f), latest %s" $latest $count $insertion_limit $latest_pin]
verdict [expr {$skew <= $skew_limit}] \
  [format "skew      %6.1f ps (limit %.0f), earliest %.1f ps at %s" $skew $skew_limit $earliest $earliest_pin]

close $out
exit [expr {$failures > 0}]
