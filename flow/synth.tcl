yosys -import
source flow/platform.tcl

set build $::env(BUILD_DIR)
set top tradewind
set slow_libs [liberty_files SS]

# Kit cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Register arrays
# Arrays become flops one word each before generic synthesis, whose memory passes
# would join the table's constant-address ports into wide rows and name every flop
# by row and column, so that no register would carry its entry's name.
yosys proc
memory_collect
memory_map

# Generic synthesis
# Adders become Kogge-Stone trees and multipliers Booth arrays. The kit's full-adder
# map and the synth pass's own ABC run are left out, and ABC maps once, for delay.
synth -flatten -top $top -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge

# Group clock gates from load enables
# Synchronous resets join the enable first, so that a gated register still sees
# its reset. The gates' test enables are tied low by clockgate and then joined
# to test_mode, so that scan shift reaches every gated register.
techmap -map flow/sync_reset_enable.v {t:$_SDFFE_*}
techmap
opt -fast
dffunmap -srst-only
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4
yosys cd $top
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell n:*clockgate* %i] {
  connect -port [lindex [split $gate /] end] SE test_mode
}
yosys cd ..

# Register names
splitnets
yosys rename -wire t:*DFF*

# Flops
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use
opt
setundef -zero

# Logic
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load 3.9"
close $constraints
set libs {}
foreach lib $slow_libs {
  lappend libs -liberty $lib
}
# ABC recovers area on every path up to its delay target, which stretched
# adders to the full 1,000 ps and left nothing for wires (about 250 to 300 ps
# at placement). The target keeps that share of the period back.
set abc_delay_ps 700
abc -D $abc_delay_ps -constr $build/abc.constr {*}$libs {*}$dont_use
opt_clean -purge

# Constants and netlist
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# Reports
foreach lib $macro_libs {
  lappend libs -liberty $lib
}
set pattern {Chip area for module '\\tradewind': ([0-9.]+)}
regexp $pattern [tee -q -o $build/synth_stat.txt -s result.string stat {*}$libs] -> total_area
regexp $pattern [tee -q -s result.string stat {*}$libs t:* t:fake* %d] -> cell_area

proc count {args} {
  regexp {([0-9]+) objects} [tee -q -s result.string select -count {*}$args] -> number
  return $number
}
set summary [open $build/synth_summary.txt w]
puts $summary "cells [count t:*]"
puts $summary "logic_cells [expr {[count t:*] - [count t:BUF* t:TIE*]}]"
puts $summary "buffers [count t:BUF*]"
puts $summary "flops [count t:DFF* t:SDF*]"
puts $summary "clock_gates [count t:ICG*]"
puts $summary "slvt_cells [count t:*_SL]"
puts $summary "macros [count t:fake*]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f [expr {$total_area - $cell_area}]]"
close $summary
