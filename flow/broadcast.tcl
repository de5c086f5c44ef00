# Broadcast nets as placed trees
# Synthesis buffers a net of high fanout without knowing where its loads will lie,
# as chains: on run R2's tree database the merge pair register mg_valid[1] reached
# its 234 loads through 13 levels of buffers (536 ps of the worst paths into the
# label table), the stall of the kept unit its 407 loads through 9 levels, and the
# input stream's skid_valid its 709 loads through 17. Removing every synthesis buffer
# and leaving the nets to repair_design (run P12f) built longer chains still and
# placed at -412 ps. So after global placement the buffers of each such net alone are
# removed, and the net is rebuilt as a tree over where its loads now lie: the loads
# are split into four by their median positions, again and again, down to groups of
# at most leaf_size loads, with one buffer at the centre of each part. Placement's
# repair then sizes the buffers. Clock, scan enable, test and reset nets, and nets
# with a port among their loads, are left as they are.
#
# Synthesis orders its chains by timing, and hangs the loads that it found critical
# on the driver's own net. Run R4T rebuilt every load into the tree and placed at
# -90.3 ps against R4's -2.6 ps: the labeller's window links, which synthesis had
# fed from the stall's own net, came three tree levels later. So the loads on the
# driver's own net stay there, and only the loads behind synthesis buffers are
# rebuilt, as a tree hung on the driver's net beside them.

# Buffers and loads of the tree below a net, through buffers only
# Returns {buffers loads depth}; loads are the input iterms of non-buffer cells.
proc broadcast_tree {net depth} {
  set buffers {}
  set loads {}
  set deepest $depth
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getName] ni $::broadcast_kept} {
      set out [$inst findITerm Y]
      if {[$out getNet] eq "NULL"} continue
      if {[llength [[$out getNet] getBTerms]]} {
        return {}
      }
      set below [broadcast_tree [$out getNet] [expr {$depth + 1}]]
      if {![llength $below]} {
        return {}
      }
      lassign $below sub_buffers sub_loads sub_depth
      lappend buffers $inst {*}$sub_buffers
      lappend loads {*}$sub_loads
      set deepest [expr {max($deepest, $sub_depth)}]
    } else {
      lappend loads $term
    }
  }
  return [list $buffers $loads $deepest]
}

proc broadcast_point {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits loads ({term x y} triples) in two at the median of the wider spread
proc broadcast_halves {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $wide $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Hangs the loads on a net: directly when few, else behind one buffer per quarter
proc broadcast_build {net loads leaf_size level} {
  if {[llength $loads] <= $leaf_size} {
    foreach load $loads {
      set term [lindex $load 0]
      $term disconnect
      $term connect $net
    }
    return $level
  }
  set parts {}
  foreach half [broadcast_halves $loads] {
    if {[llength $half] <= $leaf_size} {
      lappend parts $half
    } else {
      lappend parts {*}[broadcast_halves $half]
    }
  }
  set deepest $level
  set block [ord::get_db_block]
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach load $part {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set index [incr ::broadcast_index]
    set buffer [odb::dbInst_create $block $::broadcast_master broadcast_buf_$index]
    set branch [odb::dbNet_create $block broadcast_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    set deepest [expr {max($deepest, [broadcast_build $branch $part $leaf_size [expr {$level + 1}]])}]
  }
  return $deepest
}

proc buffer_broadcasts {min_loads leaf_size} {
  set block [ord::get_db_block]
  set ::broadcast_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set ::broadcast_index 0
  # Port buffers and the buffers of the test and reset nets stay
  set ::broadcast_kept {}
  foreach inst [$block getInsts] {
    if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} {
      lappend ::broadcast_kept [$inst getName]
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(BUF|ICG|TIE)} [$master getName]] || [$master isBlock]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal]} continue
      set net [$out getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      if {[regexp {scan_en|test_mode|bist_en|rst} [$net getName]]} continue
      set tree [broadcast_tree $net 0]
      if {![llength $tree]} continue
      lassign $tree buffers loads depth
      if {[llength $loads] < $min_loads || ![llength $buffers]} continue
      lappend candidates [list $net $buffers $loads $depth [$inst getName]]
    }
  }
  set rebuilt 0
  set removed 0
  foreach candidate $candidates {
    lassign $candidate net buffers loads depth driver
    set points {}
    set kept 0
    foreach term $loads {
      if {[$term getNet] eq $net} {
        incr kept
        continue
      }
      lappend points [list $term {*}[broadcast_point $term]]
    }
    set old_nets {}
    foreach buffer $buffers {
      lappend old_nets [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      incr removed
    }
    set new_depth [broadcast_build $net $points $leaf_size 0]
    foreach old $old_nets {
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }
    incr rebuilt
    if {$rebuilt <= 40} {
      puts [format "Broadcast: %s drives %d loads, %d buffers in %d levels before; %d loads kept on its net, %d levels after" \
        $driver [llength $loads] [llength $buffers] $depth $kept $new_depth]
    }
  }
  global_connect
  puts "Broadcast: $rebuilt nets of at least $min_loads loads rebuilt, $removed synthesis buffers removed, $::broadcast_index placed"
}
