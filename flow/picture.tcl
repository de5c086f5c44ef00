# Boxes of a stage's layout, for flow/render.py
proc write_picture_boxes {path} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set out [open $path w]
  set die [$block getDieArea]
  puts $out "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([$master getType] eq "CORE_WELLTAP" ? "tap" : "cell")}]
    puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $out "region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach port [$block getBTerms] {
    set box [$port getBBox]
    puts $out "pin [$port getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $out
}
