# ============================================================================
# power_sources.tcl  Supply feed points of top and bank from their DEFs
# ============================================================================

lassign $argv top_def bank_def
if {$top_def eq "" || $bank_def eq ""} {
  puts stderr "usage: tclsh scripts/power_sources.tcl TOP.def BANK.def (prints both \[power\] tables)"
  exit 1
}

# ============================================================================
# DEF reading
# ============================================================================
# Returns a dict: units, die {x0 y0 x1 y1}, stripes {net {layer x0 y0 x1 y1 width ...}},
# places {instance {x y orient}}, masters {instance master}, in um.
proc read_def {path} {
  set channel [open $path]
  set text    [read $channel]
  close $channel

  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "$path has no UNITS line"
  }
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
    error "$path has no DIEAREA rectangle"
  }
  set found [dict create units $units die [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units} }]]

  set stripes [dict create]
  set net     ""
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^(SPECIALNETS|COMPONENTS)\s} $line -> name]} {
      set section $name
      continue
    }
    if {[regexp {^END (SPECIALNETS|COMPONENTS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "SPECIALNETS"} {
      if {[regexp {^\s*- (\S+)} $line -> name]} {
        set net $name
      } elseif {[regexp {(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $line -> layer width x0 y0 x1 y1]} {
        if {$x1 eq "*"} { set x1 $x0 }
        if {$y1 eq "*"} { set y1 $y0 }
        set shape [list $layer]
        foreach value [list $x0 $y0 $x1 $y1 $width] {
          lappend shape [expr {double($value) / $units}]
        }
        dict lappend stripes $net $shape
      }
    } elseif {$section eq "COMPONENTS"} {
      if {[regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
        dict set found places $name [list [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
        dict set found masters $name $master
      }
    }
  }
  dict set found stripes $stripes
  return $found
}

# Centres of a net's straps on one layer that run the given way and span at
# least the given length.
proc strap_centres {def net layer way least} {
  set centres {}
  foreach shape [dict get $def stripes $net] {
    lassign $shape name x0 y0 x1 y1 width
    if {$name ne $layer} {
      continue
    }
    if {$way eq "vertical" && $x0 == $x1 && abs($y1 - $y0) >= $least} {
      lappend centres [format %.3f $x0]
    } elseif {$way eq "horizontal" && $y0 == $y1 && abs($x1 - $x0) >= $least} {
      lappend centres [format %.3f $y0]
    }
  }
  return [lsort -real -unique $centres]
}

proc number {value} {
  return [string trimright [string trimright [format %.3f $value] 0] .]
}

proc table {net layer xs ys} {
  puts "sources.$net = \["
  foreach y $ys {
    set points {}
    foreach x $xs {
      lappend points "\[\"$layer\", [number $x], [number $y]\]"
    }
    for {set i 0} {$i < [llength $points]} {incr i 7} {
      puts "  [join [lrange $points $i [expr {$i + 6}]] {, }],"
    }
  }
  puts "\]"
}

set top  [read_def $top_def]
set bank [read_def $bank_def]
lassign [dict get $top die] top_x0 top_y0 top_x1 top_y1
lassign [dict get $bank die] bank_x0 bank_y0 bank_x1 bank_y1
set width  [expr {$top_x1 - $top_x0}]
set height [expr {$bank_y1 - $bank_y0}]

# ============================================================================
# Top: bumps
# ============================================================================
# The bumps of each rail stand on a lattice about 43.2 um square, which the
# package sets apart from the grid. Columns take the rail's M9 straps nearest
# to every 43.2 um from its first. Rows take the rail's M8 rows over the
# banks, at the step through them that comes nearest to 43.2 um, so that each
# bump sits where M9 crosses M8.
set bump_pitch 43.2

set bank_spans {}
dict for {name master} [dict get $top masters] {
  if {$master eq "hwb_bank"} {
    set y [lindex [dict get $top places $name] 1]
    lappend bank_spans [list $y [expr {$y + $height}]]
  }
}
if {[llength $bank_spans] == 0} {
  error "$top_def places no hwb_bank"
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

puts "# hwb_top.toml"
puts "\[power\]"
foreach net {VDD VSS} {
  set straps [strap_centres $top $net M9 vertical [expr {($top_y1 - $top_y0) / 2}]]
  set columns {}
  for {set x [lindex $straps 0]} {$x < $top_x1} {set x [expr {$x + $bump_pitch}]} {
    lappend columns [nearest $straps $x]
  }

  set landings {}
  foreach row [strap_centres $top $net M8 horizontal [expr {$width / 2}]] {
    foreach span $bank_spans {
      if {$row > [lindex $span 0] && $row < [lindex $span 1]} {
        lappend landings $row
        break
      }
    }
  }
  set gaps {}
  foreach low [lrange $landings 0 end-1] high [lrange $landings 1 end] {
    lappend gaps [expr {$high - $low}]
  }
  set gap  [lindex [lsort -real $gaps] [expr {[llength $gaps] / 2}]]
  set step [expr {max(1, round($bump_pitch / $gap))}]
  set bumps {}
  for {set index 0} {$index < [llength $landings]} {incr index $step} {
    lappend bumps [lindex $landings $index]
  }
  table $net M9 $columns $bumps
}

# ============================================================================
# Bank: landings of the top's via stacks
# ============================================================================
if {![dict exists $top places u_bank_0]} {
  error "$top_def places no u_bank_0"
}
lassign [dict get $top places u_bank_0] bank_x bank_y orient
if {$orient ne "N"} {
  error "u_bank_0 is placed $orient, not N"
}

puts ""
puts "# hwb_bank.toml"
puts "\[power\]"
foreach net {VDD VSS} {
  set columns  [strap_centres $bank $net M5 vertical [expr {$height / 2}]]
  set landings {}
  foreach row [strap_centres $top $net M8 horizontal [expr {$width / 2}]] {
    set y [expr {$row - $bank_y}]
    if {$y > 0 && $y < $height} {
      lappend landings $y
    }
  }
  table $net M5 $columns $landings
}
