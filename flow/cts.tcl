source flow/corners.tcl
source flow/constraints.tcl
source flow/reports.tcl
source flow/hold_mend.tcl
read_db $build/place.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
read_constraints constraints/func.sdc
check_constraints

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead
# of the registers around them. Their clock pins are left off while the tree is
# built and joined to the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[get_property [sta_pin $term] is_register_clock]} {
      lappend sram_clocks $term [$term getNet]
      $term disconnect
    }
  }
}
puts "CTS: [expr {[llength $sram_clocks] / 2}] SRAM clock pins set aside"

# Group clock gates
# Synthesis maps every group gate to ICGx1, which drove its first tree buffer at
# 160 ps of slew in P08, and repair never sizes a clock gate. ICGx3 took 47 ps off
# the worst slack after the tree's repair and 1,700 hold buffers.
set group_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $group_gate
  }
}

# Clock tree
# The tree routes on M4 and above, and the platform's clock wire estimate of 51 ohm
# per um is far above M5's 19, so clock wires are estimated on M5. The tree takes
# SLVT buffers because the root gate's enable comes from registers at the tree's
# full latency. On this design they gave 630 ps of mean insertion against 794 in
# RVT, for about a thousand cells.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets

# SRAM clock pins onto the register tree
# Each SRAM gets a copy of the leaf buffer of its own clock that is placed nearest
# to it, fed from the same net and placed at its clock pin. The SRAM then sees the
# registers' tree depth without loading their leaf.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$out getNet]]
        }
      }
    } elseif {![[$inst getMaster] isBlock] && [get_property [sta_pin $term] is_register_clock]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}
set index 0
foreach {term net} $sram_clocks {
  set pin_box [$term getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set leaf_buffer NULL
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set box [[$driver getInst] getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$distance < $best_distance} {
        set leaf_buffer [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$leaf_buffer eq "NULL"} {
    $term connect $net
    puts "CTS: [[$term getInst] getName] joins [$net getName], which has no tree"
    continue
  }
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $term connect $sram_net
  $buffer setLocation [expr {$pin_x - [$master getWidth] - 1000}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "CTS: %s/%s on a copy of %s (%s)" [[$term getInst] getName] [[$term getMTerm] getName] \
    [$leaf_buffer getName] [$master getName]]
  incr index
}
global_connect

# Constraints with the tree
# Port delays count from the mean clock arrival at the registers once the tree
# is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
check_constraints
estimate_parasitics -placement
report_cts
report_tree_levels "after the tree"
report_clock_skew
report_summary "after the tree, before repair"

# Ungated registers back to their gated siblings, a delay buffer (17 ps at SS) at a time
source flow/branch_trim.tcl
trim_ungated_branches 17
estimate_parasitics -placement
report_summary "after the branch trim"

# Clock slew
# Sign-off allows 60 ps at TT on routed parasitics; 60 ps at SS here leaves the room
# that routing takes.
source flow/tree_reports.tcl
report_clock_pin_slew "after the tree"
source flow/clock_slew.tcl
repair_clock_slew 60 4
report_clock_pin_slew "after the slew repair"

# Useful skew and port registers
# The port delays count from the mean arrival, so the SDC is read again after the moves.
# A register may take a net with a cell up to 45 um away: on R1's tree the earlier nets
# of the reset synchronizers' branches lay 31 to 42 um from them, and the slew check
# after each round bounds what the longer wire costs.
source flow/useful_skew.tcl
advance_launch_clocks clk 5000 20 10 150 45 40
delay_capture_clocks clk 5000 15 10 120 45 60
advance_port_gates clk 40 10 45
balance_port_registers clk 40 45

# The moves load nets of the tree again
repair_clock_slew 60 2
read_constraints constraints/func.sdc
check_constraints
estimate_parasitics -placement
report_tree_levels "after useful skew"
report_clock_pin_slew "after useful skew"
report_summary "after useful skew, before repair"

# Legal placement of the tree
detailed_placement
estimate_parasitics -placement

# Repair at SS and FF
# Setup binds at SS and hold at FF, and both corners are loaded, so each repair
# works against the worst of the two. With both corners loaded a repair pass
# costs about two seconds, and the repair keeps working an endpoint for as long
# as it gains a little, which on paths that sizing cannot close ran for over half
# an hour. So only the worst endpoint gets a bounded number of passes here, the
# final sweep over every endpoint is left out, and placement's repair carries the
# bulk of the setup work.
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 20 -skip_last_gasp -verbose
# A run can resume at the hold repair from here
write_db $build/cts_setup.odb
# Hold repair, bounded and mended (flow/hold_mend.tcl)
bounded_hold_repair 15 1.5

# Hold in scan shift
source flow/shift_hold.tcl
read_shift_hold_constraints
estimate_parasitics -placement
report_worst_slack -min
bounded_hold_repair 15 1.5
read_constraints constraints/func.sdc
check_constraints

# Clock slew once more, since repair and legalisation moved the registers
# (R1: 6 clock pins over 60 ps after repair, against none before)
repair_clock_slew 60 2

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports at SS and FF
report_design_area
report_tree_levels "after repair"
report_clock_pin_slew "after repair"
report_clock_skew
report_summary "after the tree and repair"
report_units "after the tree and repair" min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to [get_pins u_cg_root.u_icg/ENA] -digits 1

write_db $build/cts.odb
