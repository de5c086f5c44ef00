# Keep-out and core box in um, for the hot-spot map
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts [format "core %.3f %.3f %.3f %.3f" [expr {double([$core xMin]) / $units}] [expr {double([$core yMin]) / $units}] \
  [expr {double([$core xMax]) / $units}] [expr {double([$core yMax]) / $units}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts [format "blockage %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
puts "keepout: done"
