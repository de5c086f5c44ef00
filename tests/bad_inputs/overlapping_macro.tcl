# Bad input for scripts/check_floorplan.tcl: the second bank macro moved onto the first.
# SOURCE_DB=build/ci/place.odb BAD_DB=/tmp/overlapping_macro.odb openroad -exit tests/bad_inputs/overlapping_macro.tcl
# On CI's placement of commit 8f9ef17 the check then failed: macros, u_stats.u_eqbank0.u_ram overlaps u_stats.u_eqbank1.u_ram.
read_db $::env(SOURCE_DB)
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
lassign $banks first second
puts "move [$second getName] onto [$first getName]"
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
write_db $::env(BAD_DB)
