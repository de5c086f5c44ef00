# Register clock pin slew at the latest corner, against sign-off's 60 ps at TT
proc report_clock_pin_slew {title} {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    if {$slew > 60} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Clock pin slew, %s: %d register clock pins over 60 ps, worst %.1f ps at %s" $title $over $worst $worst_pin]
}
