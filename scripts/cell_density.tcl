# Cells of a database with their boxes and signal pins, for scripts/cell_density.py:
# CHECK_DB=build/flow/route.odb OUT_DIR=build/checks/density openroad -exit scripts/cell_density.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
file mkdir $::env(OUT_DIR)
set out [open $::env(OUT_DIR)/cells.tsv w]
puts $out "name\tmaster\tx_um\ty_um\twidth_um\theight_um\tpins"
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set pins 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      incr pins
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d" [$inst getName] [$master getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}] $pins]
}
close $out
puts "cell_density: done"
