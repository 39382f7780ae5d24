# Stand-alone constraints of one mode at one corner

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]

# Read the block at this corner
source [file join $project flow views_corner.tcl]

# Turn each port delay that counts from a register's clock pin into a plain
# number from the clock port's edge. A maximum delay takes the pin's late
# arrival and a minimum delay its early one, as the timer does, so the file
# times exactly as the mode's own constraints do at this corner. The arrivals
# differ between corners, which is why each corner gets its own file.
proc resolve_reference {command sign args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [$command {*}$args]
  }
  set pin [sta::get_port_pin_error pin [lindex $args $at+1]]
  set args [lreplace $args $at $at+1]
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $name]} {
    dict set ::arrivals $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  lassign [dict get $::arrivals $name] late early
  if {"-max" in $args && "-min" ni $args} {
    set arrival $late
  } elseif {"-min" in $args && "-max" ni $args} {
    set arrival $early
  } else {
    error "views: a port delay from a reference pin needs one of -max and -min"
  }

  # Find the delay, the one word that is neither an option nor a port list
  set delay_at -1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {[string is double -strict $word]} {
      set delay_at $index
    }
  }
  if {$delay_at < 0} {
    error "views: no delay in $command $args"
  }
  set delay [expr {[lindex $args $delay_at] + $sign * $arrival}]
  return [$command {*}[lreplace $args $delay_at $delay_at $delay]]
}
set arrivals {}
rename set_input_delay views_set_input_delay
rename set_output_delay views_set_output_delay
interp alias {} set_input_delay {} resolve_reference views_set_input_delay 1
interp alias {} set_output_delay {} resolve_reference views_set_output_delay -1

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
source $project/constraints/$mode.sdc

# Write them
set sdc_file $views/munia_me_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc_file
set stream [open $sdc_file]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\s} $text] || [string match *-reference_pin* $text]} {
  error "views: $sdc_file still depends on the sign-off installation"
}

# Name the arrivals that the port delays hold
set stream [open $sdc_file w]
puts $stream "# Munia-ME $mode mode at $corner, stand-alone"
puts $stream "# Port delays count from the edge at the clock port. They hold the $corner"
puts $stream "# clock arrival at these registers on the sign-off parasitics:"
dict for {pin arrival} $arrivals {
  puts $stream [format "#   %s: %.1f ps late, %.1f ps early" $pin {*}$arrival]
}
puts -nonewline $stream $text
close $stream
puts "views: written $sdc_file"
