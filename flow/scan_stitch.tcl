# Scan chains by location
# Chains 0 to 14 take the core clock's flops in vertical slices of the core, each
# running up the west half of its slice and down the east half, so both ends lie on
# the south edge beside the scan ports. Chain 15 takes the ring node's flops.

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set ring_chain 15

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Clock source of a net, through clock gates, buffers and inverters
proc clock_source {net} {
  global clock_sources
  if {[dict exists $clock_sources $net]} {
    return [dict get $clock_sources $net]
  }
  set ports [$net getBTerms]
  if {[llength $ports]} {
    set source [[lindex $ports 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } else {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        error "clock net [$net getName] passes [[$inst getMaster] getName] [$inst getName]"
      }
      set source [clock_source [[lindex $inputs 0] getNet]]
    }
  }
  dict set clock_sources $net $source
  return $source
}

# Flops by clock
set clock_sources {}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $x $y $inst]
  switch [clock_source [[$inst findITerm CLK] getNet]] {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "[$inst getName] is clocked by neither clk nor ring_clk" }
  }
}

# Order within a slice: up the west half, down the east half, and within each
# window of 24 flops along that path, one clock gate's flops after another
# Neighbours under different gates sit on different branches of the tree, whose
# arrivals spread by up to 140 ps (P10a), so the shift path between them missed
# hold: 5,596 of P10a's scan inputs took 13,500 hold buffers, 11% of its cells.
# Grouping a gate's flops over the whole slice (P11) made long scan wires on the
# flops' only outputs: 618 slew violations before placement's repair against 8,
# and placed slack of -843 ps against -183. The window keeps each link within a
# few microns.
proc u_order {entries} {
  set by_x [lsort -integer -index 0 $entries]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set path {}
  foreach entry [concat $west $east] {
    lappend path [lindex $entry 2]
  }
  set window 24
  set ordered {}
  for {set first 0} {$first < [llength $path]} {incr first $window} {
    set groups [dict create]
    set position $first
    foreach inst [lrange $path $first [expr {$first + $window - 1}]] {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
      incr position
    }
    set keyed {}
    set group 0
    dict for {clock members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      foreach member $members {
        lappend keyed [list [expr {double($sum) / [llength $members]}] $group [lindex $member 0] [lindex $member 1]]
      }
      incr group
    }
    # Tcl's sort is stable: by place, then gate, then the gate's mean place
    foreach entry [lsort -real -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
      lappend ordered [lindex $entry 3]
    }
  }
  return $ordered
}

set chains {}
set core_sorted [lsort -integer -index 0 $core_flops]
set core_chains [expr {$chain_count - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_sorted] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_sorted] / $core_chains - 1}]
  lappend chains [u_order [lrange $core_sorted $first $last]]
}
lappend chains [u_order $ring_flops]

# Stitching
# The scan output is the last flop gated by scan_en, so outside shift every scan
# output stays low as in the RTL.
set scan_enable [$block findNet scan_en]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    error "scan chain $chain is empty"
  }
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # A synchronizer's first stage takes its data from another clock or an asynchronous port
  set last [lindex $flops end]
  set data [[$last findITerm D] getNet]
  set source [driver_of $data]
  set foreign 0
  foreach port [$data getBTerms] {
    if {[$port getName] in {rst_n ring_rst_n bist_en}} {
      set foreign 1
    }
  }
  if {$source ne "NULL" && [[$source getInst] findITerm CLK] ne "NULL" &&
      [clock_source [[[$source getInst] findITerm CLK] getNet]] ne [clock_source [[$last findITerm CLK] getNet]]} {
    set foreign 1
  }
  if {$foreign} {
    error "scan chain $chain would end on [$last getName], the first stage of a synchronizer"
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  # Synthesis names the tie net after the port it drove. When the net keeps other
  # loads it is renamed, or the written netlist would give the port two drivers.
  if {[$output getNet] ne "NULL"} {
    set tie_net [$output getNet]
    dict set tie_nets $tie_net 1
    $output disconnect
    if {[$tie_net getName] eq [$output getName]} {
      $tie_net rename "scan_out_tie_$chain"
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$gate findITerm Y] connect $out_net
  $output connect $out_net
  puts "Scan: chain $chain has [llength $flops] flops"
}

# Tie cells that drove only the scan outputs
foreach net [dict keys $tie_nets] {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  foreach term [$net getITerms] {
    odb::dbInst_destroy [$term getInst]
  }
  odb::dbNet_destroy $net
}
global_connect
