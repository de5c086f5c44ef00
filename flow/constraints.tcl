# Reading the SDC and holding the design to it

# Every object that the SDC names must exist, so its warnings stop the flow
proc read_constraints {sdc} {
  sta::redirect_string_begin
  uplevel #0 [list source $sdc]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found|no valid objects} $messages]} {
    error "a constraint in $sdc matches nothing"
  }
}

# Only the two asynchronous resets may lack an input delay
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set missing {}
  set section ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
      if {![string match "input ports missing*" $section]} {
        lappend missing $section
      }
    } elseif {[string match "input ports missing*" $section] && [string trim $line] ni {"" rst_n ring_rst_n}} {
      lappend missing "input delay on [string trim $line]"
    }
  }
  if {[llength $missing]} {
    error "check_setup: [join $missing {, }]"
  }
}
