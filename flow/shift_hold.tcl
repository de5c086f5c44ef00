# Shift-mode constraints for hold repair
# The functional SDC holds scan_en low, which leaves the chains' shift paths out of
# the functional repair. With test_mode held at 1, as the shift SDC has it, OpenSTA
# passes no clock edge through the clock gates, so every gated register went
# untimed here while sign-off timed it (P15: no shift violation in the flow, -84 ps
# from scan_in[0] in sign-off). The test enable is left free for this repair.
# With both corners loaded, the port reference that the SDC picks sat 75 ps later at
# SS than the one sign-off picks with SS alone (P15: 519 against 444 ps), so the
# scan inputs are taken 80 ps earlier here.
proc read_shift_hold_constraints {} {
  unset_case_analysis [get_ports scan_in*]
  read_constraints constraints/shift.sdc
  unset_case_analysis [get_ports test_mode]
  set_input_delay {*}$::core -min -80 $::core_scan_inputs
  set_input_delay {*}$::ring -min -80 [get_ports {scan_in[15]}]
}
