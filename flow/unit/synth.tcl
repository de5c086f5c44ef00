# One unit on its own, mapped as the full synthesis maps it, for quick timing
yosys -import
source flow/platform.tcl

set unit $::env(UNIT)
set out $::env(UNIT_DIR)
set slow_libs [liberty_files SS]

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --ignore-assertions --top $unit {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $unit

synth -flatten -top $unit -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge
techmap -map flow/sync_reset_enable.v {t:$_SDFFE_*}
techmap
opt -fast
dffunmap -srst-only
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load 3.9"
close $constraints
set libs {}
foreach lib $slow_libs {
  lappend libs -liberty $lib
}
abc -D 700 -constr $out/abc.constr {*}$libs {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $out/$unit.v
tee -q -o $out/stat.txt stat {*}$libs
