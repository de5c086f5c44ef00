# Constraints for hold repair in scan shift
# The functional SDC holds scan_en low, which leaves the chains' shift paths out of
# the functional repair. The shift SDC is no better for a repair: with test_mode
# held at 1 OpenSTA passes no clock edge through the clock gates, so every gated
# register went untimed (P15: no shift violation in the flow, -84 ps from
# scan_in[0] in sign-off), and at its 10 ns period a hold buffer costs no setup
# that the repair can see (run P19: 377 such buffers took the worst setup after the
# tree from -123.8 to -205.9 ps). So the repair runs under the functional SDC with
# scan_en, test_mode and the scan inputs left free: the shift paths get their hold
# checks and every buffer is weighed against functional setup.
# Shift paths take no setup here: the scan inputs arrive at the reference (max 0),
# the scan outputs are due at it (max 0). With both corners loaded, the port
# reference that the SDC picks sat 75 ps later at SS than the one sign-off picks
# with SS alone (P15: 519 against 444 ps), so the scan inputs are taken 80 ps early.
proc read_shift_hold_constraints {} {
  read_constraints constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_in*]
  set core_scan_inputs {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  }
  set_input_delay {*}$::core -max 0 $core_scan_inputs
  set_input_delay {*}$::core -min -80 $core_scan_inputs
  set_input_delay {*}$::ring -max 0 [get_ports {scan_in[15]}]
  set_input_delay {*}$::ring -min -80 [get_ports {scan_in[15]}]
  set_output_delay {*}$::core -max 0 $::core_scan_outputs
  set_output_delay {*}$::ring -max 0 [get_ports {scan_out[15]}]
}
