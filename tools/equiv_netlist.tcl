# ============================================================================
# equiv_netlist.tcl  Netlist of a placed bank for the equivalence proof
# ============================================================================

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# The scan outputs are left off, as they are off the reference.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Before the chains are stitched a scan input is open, which the proof
# refuses. It is read only while scan_en is high, and the proof holds
# scan_en low, so an open one joins scan_en.
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    $scan_input connect $enable
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)
