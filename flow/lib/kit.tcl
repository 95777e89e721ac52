# ============================================================================
# kit.tcl  Macro list of the installed kit, less withdrawn shapes
# ============================================================================

lassign $argv platform kit

# The SRAM release withdraws the 256x128 shape, which held one slot per
# macro. Leaving it out of the list makes any netlist that instances it fail
# to link.
set withdrawn {fakeram_256x128}

file delete -force $kit/lef $kit/lib
file mkdir $kit/lef $kit/lib

set names {}
foreach lef [lsort [glob $platform/lef/fake*.lef]] {
  set name [file rootname [file tail $lef]]
  set lib  $platform/lib/NLDM/$name.lib
  if {$name in $withdrawn || ![file exists $lib]} {
    continue
  }
  file link -symbolic $kit/lef/$name.lef $lef
  file link -symbolic $kit/lib/$name.lib $lib
  lappend names $name
}

set out [open $kit/macros.txt w]
puts $out [join $names \n]
close $out

set out [open $kit/withdrawn.txt w]
puts $out [join $withdrawn \n]
close $out
