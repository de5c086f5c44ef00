# ASAP7 views and cell choices shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Vt flavours, RVT first so flops, ties and clock cells come from it
set vt_tags {R L SL}

proc liberty_files {corner} {
  global lib_dir vt_tags
  set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  set files {}
  foreach vt $vt_tags {
    foreach {group stamp} $stamps {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAM macros, each with its single Liberty view
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# platform bars the smallest drive strengths to ease routing.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# Hold repair alone may use the kit's delay cells, which the xp pattern above bars:
# one HB4xp67 stands for about three BUFx2 (P10a took 13,980 hold buffers).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer BUFx2_ASAP7_75t_R
set clock_gate_cell ICGx1_ASAP7_75t_R
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

set signal_layers {M2 M7}
set threads 6
