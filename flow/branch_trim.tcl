# Ungated branches of the unit gates
# The tree builder balances a unit gate's own registers against its group gates with a
# chain of delay buffers, and on R9 those registers took the edge 25 to 41 ps after the
# gated ones in label, stats, nbhd and solver (run record R8). Whole buffers are taken out
# of the chain until the two means lie within one buffer's delay.

proc branch_registers {net gated} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set out [$inst findITerm GCLK]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[branch_registers [$out getNet] 1]
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[branch_registers [$out getNet] $gated]
        }
      }
    } elseif {![[$inst getMaster] isBlock] && [get_property [sta_pin $term] is_register_clock]} {
      lappend found [list $gated [get_property [sta_pin $term] arrival_max_rise]]
    }
  }
  return $found
}

proc branch_has_gate {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [branch_has_gate [$out getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# The delay buffers in a row from the gate's output toward its ungated registers
proc ungated_delay_chain {net} {
  set chain {}
  while {1} {
    set next ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![string match delaybuf_* [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ![branch_has_gate $out]} {
        set next $inst
        break
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

proc remove_chain_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads $term
    }
  }
  foreach term $loads {
    $term disconnect
    $term connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc trim_ungated_branches {step_ps} {
  set block [ord::get_db_block]
  foreach gate [$block getInsts] {
    if {![string match u_cg_*.u_icg [$gate getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sums {0.0 0.0}
    set counts {0 0}
    foreach register [branch_registers $net 0] {
      lassign $register gated arrival
      if {![string is double -strict $arrival]} continue
      lset sums $gated [expr {[lindex $sums $gated] + $arrival}]
      lset counts $gated [expr {[lindex $counts $gated] + 1}]
    }
    if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} continue
    set ungated [expr {[lindex $sums 0] / [lindex $counts 0]}]
    set gated [expr {[lindex $sums 1] / [lindex $counts 1]}]
    set chain [ungated_delay_chain $net]
    set count [expr {min([llength $chain], int(($ungated - $gated) / $step_ps))}]
    if {$count < 0} {
      set count 0
    }
    if {$count > 0} {
      foreach inst [lrange $chain end-[expr {$count - 1}] end] {
        remove_chain_buffer $inst
      }
    }
    puts [format "Branch trim: %s ungated %d registers at %.1f ps, gated %d at %.1f ps, %d of %d delay buffers taken out" \
      [$gate getName] [lindex $counts 0] $ungated [lindex $counts 1] $gated $count [llength $chain]]
  }
}
