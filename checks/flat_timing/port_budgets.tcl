# In the flat design the constraints' reference register is picked among the
# partitions' registers too, so it moves with changes that leave the top alone.
# A port delay given against a reference pin is therefore set as a plain number
# against the top's own mean arrival, added to an input's budget and taken off
# an output's, since the output is captured that much later.
namespace eval ::port_budgets {
  variable means {}
  variable applied {}
  variable displaced {}
}

proc ::port_budgets::install {means} {
  set ::port_budgets::means $means
  set ::port_budgets::applied {}
  set ::port_budgets::displaced {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::port_budgets::real_$command
    interp alias {} ::$command {} ::port_budgets::convert $command
  }
}

proc ::port_budgets::remove {} {
  foreach command {set_input_delay set_output_delay} {
    interp alias {} ::$command {}
    rename ::port_budgets::real_$command ::$command
  }
}

proc ::port_budgets::convert {command args} {
  variable means
  variable applied
  variable displaced
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [::port_budgets::real_$command {*}$args]
  }
  set pin [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  set clock ""
  set value ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      incr index
      set clock [get_name [lindex [get_clocks [lindex $args $index]] 0]]
    } elseif {[string is double -strict $word]} {
      set value $index
      break
    } elseif {[string index $word 0] ne "-"} {
      break
    }
  }
  if {$clock eq "" || $value eq ""} {
    error "$command with a reference pin but no clock or delay: $args"
  }
  if {![dict exists $means $clock]} {
    error "$command against $clock, which has no reference arrival"
  }
  set budget [lindex $args $value]
  set mean [dict get $means $clock]
  set delay [expr {$command eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
  dict incr applied $clock
  dict set displaced $clock [get_full_name $pin]
  ::port_budgets::real_$command {*}[lreplace $args $value $value $delay]
}
