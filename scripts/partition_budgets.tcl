# boundary arrivals and required times of every partition copy, with the derates of the loaded mode
proc pin_time {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {$value ne "" && abs($value) < 1e9} {
      lappend values $value
    }
  }
  return $values
}

foreach copy $copies {
  foreach boundary [get_pins $copy/*] {
    set name [get_full_name $boundary]
    set port [string range $name [string length $copy/] end]
    set inner [get_nets -quiet $name]
    if {![llength $inner]} {
      puts "budget: $copy $port none no-net"
      continue
    }
    set direction [get_property $boundary direction]
    set late {}
    set early {}
    set late_required {}
    set early_required {}
    foreach pin [get_pins -quiet -of_objects $inner] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      set pin_direction [get_property $pin direction]
      if {$direction eq "input" && $pin_direction eq "input"} {
        lappend late {*}[pin_time $pin arrival_max]
        lappend early {*}[pin_time $pin arrival_min]
      } elseif {$direction eq "output" && $pin_direction eq "output"} {
        set arrival [pin_time $pin arrival_max]
        set slack [get_property $pin slack_max]
        if {[llength $arrival] && $slack ne "" && abs($slack) < 1e9} {
          lappend late_required [expr {[tcl::mathfunc::max {*}$arrival] + $slack}]
        }
        set arrival [pin_time $pin arrival_min]
        set slack [get_property $pin slack_min]
        if {[llength $arrival] && $slack ne "" && abs($slack) < 1e9} {
          lappend early_required [expr {[tcl::mathfunc::min {*}$arrival] - $slack}]
        }
      }
    }
    if {$direction eq "input" && [llength $late] && [llength $early]} {
      puts [format "budget: %s %s input %.1f %.1f" $copy $port [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    } elseif {$direction eq "output" && [llength $late_required] && [llength $early_required]} {
      puts [format "budget: %s %s output %.1f %.1f" $copy $port [tcl::mathfunc::min {*}$late_required] \
        [tcl::mathfunc::max {*}$early_required]]
    } else {
      puts "budget: $copy $port $direction no-path"
    }
  }
}
