# ============================================================================
# scan_swap.tcl  Scan flip-flops in place of plain ones
# ============================================================================

# The kit has no scan cell with the pins of a plain flip-flop, so each one is
# rebuilt under its own name with the scan twin of the same drive and Vt.
# The enable joins scan_en now. Scan inputs stay open until the chains are
# stitched by location after a first placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    continue
  }

  set register [$inst getName]
  set twin     [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan     [odb::dbInst_create $block $twin "${register}__scan"]

  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan rename $register
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan_swap: $left flip-flops have no scan twin"
}
puts "scan_swap: $swapped flip-flops now scan cells"
