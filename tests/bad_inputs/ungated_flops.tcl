# Bad input for scripts/check_gating.tcl: 2,000 gated scan flops moved onto the free clock.
# SOURCE_DB=build/flow/route.odb BAD_DB=/tmp/ungated.odb openroad -exit tests/bad_inputs/ungated_flops.tcl
# On P10a's routed database the check then failed: clock gating 85.62% against 92%.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set clk [$block findNet clk]
set n 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm CLK]
  set net [$term getNet]
  if {$net eq "NULL" || [$net getName] eq "clk"} continue
  $term disconnect
  $term connect $clk
  incr n
  if {$n >= 2000} break
}
puts "moved $n flops to clk"
write_db $::env(BAD_DB)
