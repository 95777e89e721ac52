# ============================================================================
# synth.tcl  Synthesis of one level at the slow corner
# ============================================================================

lassign $argv top netlist sdc

set platform $::env(PLATFORM_DIR)
set kit      $::env(KIT_DIR)
set reports  [file join [file dirname $netlist] reports]
file mkdir $reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first file sets the units (ps)
foreach vt $::env(SYNTH_VTS) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}

# The platform bars the fractional drives for pin access. Flip-flops without
# a scan twin are barred so that every register can take a scan cell after
# the floorplan; scan cells themselves come in only then. No register of the
# RTL has an asynchronous reset.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
  SDF*
}

# Macros and hardened blocks last
foreach lib [lsort [glob $kit/lib/*.lib]] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VTS) {
  set tag [string map {VT ""} $vt]
  read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
source $platform/setRC.tcl

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# The bank copies each slot's address and enables at the slot on purpose, and
# scan and the register check need one flip-flop for every register bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set blocks {}
if {[info exists ::env(BLOCKS)]} {
  set blocks $::env(BLOCKS)
}

set options [list -top $top -library_dir rtl]
foreach block $blocks {
  lappend options -blackbox $block
}
read_rtl {*}$options rtl/hwb_pkg.sv rtl/$top.sv
link_design

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -effort high

report_results                > $reports/synth_results.txt
report_cell_usage             > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20  > $reports/synth_paths.txt

write_netlist $netlist
