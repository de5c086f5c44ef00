# Bad input for scripts/check_floorplan.tcl: opens the scan input of the 5,000th scan flop.
# SOURCE_DB=build/flow/route.odb BAD_DB=/tmp/open_scan_input.odb openroad -exit tests/bad_inputs/open_scan_input.tcl
# On P10a's routed database the check then failed: 15,177 of 16,081 scan flops on 16 chains.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set n 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr n
    if {$n == 5000} {
      puts "open [$inst getName]/SI"
      [$inst findITerm SI] disconnect
      break
    }
  }
}
write_db $::env(BAD_DB)
