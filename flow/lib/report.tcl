# ============================================================================
# report.tcl  Slack, area and cell figures of a stage
# ============================================================================

proc clock_slack {clock delay} {
  set worst 0.0
  set ends  [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
  if {[llength $ends] > 0} {
    set worst [get_property [lindex $ends 0] slack]
  }

  set total 0.0
  set paths [find_timing_paths -path_group $clock -path_delay $delay \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $paths]]
}

proc report_stage {stage} {
  global reports
  set summary [open $reports/${stage}_summary.txt w]

  # Slack by clock
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    lassign [clock_slack $name max] setup_worst setup_total setup_ends
    lassign [clock_slack $name min] hold_worst hold_total hold_ends
    set line [format "%-10s setup_wns %9.1f  setup_tns %11.1f  failing %6d  hold_wns %8.1f  hold_tns %9.1f" \
                $name $setup_worst $setup_total $setup_ends $hold_worst $hold_total]
    puts $summary $line
    puts "report: $line"
  }

  # Area and cells
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set dbu    [$block getDbUnitsPerMicron]
  set cells  0
  set slvt   0
  set area   0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
      set area [expr {$area + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set line [format "core %.2f x %.2f um  cells %d  cell_area %.1f  macro_area %.1f  utilization %.1f%%  slvt %.1f%%" \
              [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cells $area $macros \
              [expr {100.0 * ($area + $macros) / $core_area}] [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  puts $summary $line
  puts "report: $line"
  close $summary

  # Paths
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/${stage}_hold.txt
  layout_failing_paths $reports/${stage}_failing.tsv
  report_logic_depth_histogram -exclude_buffers -exclude_inverters > $reports/${stage}_depth.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# Latency and skew of each clock, corner by corner, macros' own tree delay
# included
proc report_clocks {stage corners} {
  global reports
  set file $reports/${stage}_clock.txt
  set out  [open $file w]
  close $out
  foreach corner $corners {
    set scene [string tolower $corner]
    if {[llength $corners] == 1} {
      report_clock_latency -include_internal_latency -digits 1 >> $file
      report_clock_skew -setup -include_internal_latency -digits 1 >> $file
      report_clock_skew -hold -include_internal_latency -digits 1 >> $file
    } else {
      report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $file
      report_clock_skew -setup -scenes $scene -include_internal_latency -digits 1 >> $file
      report_clock_skew -hold -scenes $scene -include_internal_latency -digits 1 >> $file
    }
  }
}
