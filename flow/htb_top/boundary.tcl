# Partition boundary budgets in the top's own flow.
#
# A partition is signed off against its own constraints (constraints/htb_port_func.sdc), which let each
# input arrive within a window after the mean clock arrival at the partition's registers. The top is timed
# against the partition's view, which holds only the partition's own paths, so a top that meets its own
# timing can still deliver an input outside that window; the own check partition_budgets measures this on
# flat timing at SS. On the eleventh pass every copy's host_rsp_tready arrived 578 to 617 ps after that
# mean (545 allowed), behind a hold buffer and a BUFx2 port buffer that drove 21 fF, while disp_grant of
# u_port0 and rsp_data of u_port3 and u_port7 arrived as early as 20.7 and 78.3 ps (30 and 110 allowed)
# (runs/htb_top_closure.rst, Twelfth pass).
#
# Here every partition input is measured at the slow corner against its copy's mean register arrival,
# taken as the nominal arrival at the copy's clock pin (midway between early and late) plus the
# partition's own mean below that pin (port_insertion.tcl), as in the flat check. An input earlier than
# its window's start plus budget_early_margin gets a minimum delay on its data path for the stage's hold
# repair, which adds the delay cells, as long as its latest arrival stays budget_margin inside the window
# (insert_buffer in a session with global routes stopped the tool twice, in the placer's legalization and
# in the router's callback); an input from a top port later than its window's end less budget_margin has
# the cells of its latest path in the top made faster by one step a round (a faster threshold voltage
# first, then the next size), as long as its hold slack stays above the hold margin and its earliest
# arrival inside the window.
#
# The margins are asymmetric because the global routes read the host ports' paths short: on the
# eleventh pass host_req inputs arrived up to 545 ps after the mean on its global routes and 579.4 ps at
# sign-off, while the early side moved little (runs/htb_top_closure.rst, Twelfth pass).
#
# Needs the stage's two corners (slow and fast), the top's SDC, TOP_PORT_SDC and TOP_PORT_INSERTION.

set ::budget_margin 30.0
set ::budget_early_margin 5.0
set ::budget_rounds 3

# input windows of the partition, {pattern min max} in order; a later line overrides an earlier one
proc budget_windows {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set lists {}
  foreach {all name patterns} [regexp -all -inline -line {^set (\w+) \[get_ports \{([^\}]*)\}\]} $text] {
    dict set lists $name $patterns
  }
  set delays {}
  foreach line [split $text \n] {
    if {![regexp {^set_input_delay } $line]} {
      continue
    }
    if {![regexp {^set_input_delay \{\*\}\$outside -(max|min) (?:\[boundary_(?:late|early) (-?[0-9.]+)\]|(-?[0-9.]+)) (?:\$(\w+)|\[get_ports \{([^\}]*)\}\])\s*$} \
        $line -> bound margined value name patterns]} {
      error "boundary: input delay not read in $sdc: $line"
    }
    if {$margined ne ""} {
      set value $margined
    }
    if {$name ne ""} {
      if {![dict exists $lists $name]} {
        error "boundary: $sdc names no port list $name"
      }
      set patterns [dict get $lists $name]
    }
    foreach pattern $patterns {
      lappend delays [list $bound $pattern $value]
    }
  }
  if {![llength $delays]} {
    error "boundary: no input delay in $sdc"
  }
  return $delays
}

# the window {min max} of a partition pin, or {} if the partition's constraints give it none
proc budget_window {delays port} {
  set window [dict create]
  foreach delay $delays {
    lassign $delay bound pattern value
    # brackets are bus indices, only * is a wildcard
    if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $port]} {
      dict set window $bound $value
    }
  }
  if {![dict exists $window min] || ![dict exists $window max]} {
    return {}
  }
  return [list [dict get $window min] [dict get $window max]]
}

# mean register arrival below a copy's clock pin at the slow corner (port_insertion.tcl)
proc budget_insertion {} {
  source $::env(TOP_PORT_INSERTION)
  if {![info exists ::port_insertion_slow]} {
    error "boundary: $::env(TOP_PORT_INSERTION) sets no port_insertion_slow"
  }
  return $::port_insertion_slow
}

# {early late} arrival at a pin at the slow corner in ps, the early one over min paths and the late one
# over max paths, rise and fall; {} without a path
proc budget_arrivals {pin} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> corner] || $corner ne "slow"} {
          continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {abs($time) > 1e6} {
          continue
        }
        if {$side eq "min"} {
          lappend early $time
        } else {
          lappend late $time
        }
      }
      $paths finish
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# nominal arrival at a clock pin at the slow corner, midway between early and late, in ps
proc budget_clock {pin} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> corner] && $corner eq "slow"} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "boundary: no clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# every constrained input pin of every partition copy: {pin copy port early late min max}, times in ps
# after the copy's mean register arrival
proc budget_measure {delays} {
  set insertion [budget_insertion]
  set rows {}
  foreach db_inst [[ord::get_db_block] getInsts] {
    if {[[$db_inst getMaster] getName] ne "htb_port"} {
      continue
    }
    set copy [$db_inst getName]
    set reference [expr {[budget_clock [get_pins $copy/clk]] + $insertion}]
    foreach pin [get_pins -quiet $copy/*] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set port [string range [get_full_name $pin] [string length $copy/] end]
      # scan ports are timed in shift mode, and the copy number is tied
      if {[string match scan_* $port] || [string match port_id* $port]} {
        continue
      }
      set window [budget_window $delays $port]
      if {![llength $window]} {
        continue
      }
      set times [budget_arrivals $pin]
      if {![llength $times]} {
        continue
      }
      lassign $times early late
      lappend rows [list $pin $copy $port [expr {$early - $reference}] [expr {$late - $reference}] {*}$window]
    }
  }
  return $rows
}

# the rows outside their windows less the margin: {early rows} {late rows}
proc budget_misses {rows} {
  global budget_margin budget_early_margin
  set early {}
  set late {}
  foreach row $rows {
    lassign $row pin copy port early_time late_time min max
    if {$early_time < $min + $budget_early_margin} {
      lappend early $row
    }
    if {$late_time > $max - $budget_margin} {
      lappend late $row
    }
  }
  return [list $early $late]
}

proc budget_report {label rows} {
  lassign [budget_misses $rows] early late
  set worst_early {}
  set worst_late {}
  foreach row $rows {
    lassign $row pin copy port early_time late_time min max
    if {$worst_early eq "" || $early_time - $min < [lindex $worst_early 0]} {
      set worst_early [list [expr {$early_time - $min}] "$copy/$port" $early_time $min]
    }
    if {$worst_late eq "" || $max - $late_time < [lindex $worst_late 0]} {
      set worst_late [list [expr {$max - $late_time}] "$copy/$port" $late_time $max]
    }
  }
  puts [format "boundary: %s, %d inputs, %d within %.0f ps of their window's start and %d within %.0f ps of its end" \
    $label [llength $rows] [llength $early] $::budget_early_margin [llength $late] $::budget_margin]
  puts [format "boundary: %s, earliest %s at %.1f ps (window from %s), latest %s at %.1f ps (window to %s)" $label \
    [lindex $worst_early 1] [lindex $worst_early 2] [lindex $worst_early 3] [lindex $worst_late 1] [lindex $worst_late 2] \
    [lindex $worst_late 3]]
}

# the next larger cell of the same function and threshold voltage, or {}
proc budget_larger {cell} {
  if {![regexp {^(\w+?)x[0-9p]+f?_ASAP7_75t_(\w+)$} $cell -> base vt]} {
    return {}
  }
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq ""} {
    return {}
  }
  set area [get_property $lib_cell area]
  set best {}
  foreach other [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $other]
    if {$name eq $cell || ![sta::equiv_cells $lib_cell $other]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area > $area && ($best eq "" || $other_area < [lindex $best 0])} {
      set best [list $other_area $name]
    }
  }
  return [lindex $best 1]
}

# the earliest arrival at a pin at a corner, clock latency included, in ps, or {}
proc budget_path_delay {pin corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  return [expr {[$path data_arrival_time] * 1e12}]
}

# the flow's minimum delays go again once the hold repair has met them, before the stage writes its SDC
proc budget_release {} {
  foreach name $::budget_min_delays {
    unset_path_exceptions -to [get_pins $name]
  }
  puts "boundary: [llength $::budget_min_delays] minimum delays released"
  set ::budget_min_delays {}
}

# the same cell at the next faster threshold voltage, or else the next larger one, or {}
proc budget_faster {cell} {
  if {[regexp {^(\w+)_ASAP7_75t_(R|L)$} $cell -> base vt]} {
    set faster [expr {$vt eq "R" ? "L" : "SL"}]
    if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_$faster]]} {
      return ${base}_ASAP7_75t_$faster
    }
  }
  return [budget_larger $cell]
}

# One round: minimum delays for the early inputs, one step faster on the latest paths of the late ones
# (parts names which). The edits come before the incremental route is opened: a first run of this stage,
# with the incremental route open, spent over twelve minutes in the maze router on its first edit. A cell
# changed here by replace_cell (or swapMaster) stops any later repair_timing of the session with
# EST-0104, so the stage makes the late side's changes after its last repair. Returns the number of edits.
proc budget_round {delays round {parts {early late}}} {
  global budget_margin budget_early_margin
  set rows [budget_measure $delays]
  lassign [budget_misses $rows] early late
  if {"early" ni $parts} {
    set early {}
  }
  if {"late" ni $parts} {
    set late {}
  }
  set edits 0

  foreach row $early {
    lassign $row pin copy port early_time late_time min max
    set name [get_full_name $pin]
    if {$name in $::budget_min_delays} {
      continue
    }
    set need [expr {$min + $budget_early_margin - $early_time}]
    # The fast corner's requirement decides the delay, which the slow corner may then read up to half
    # again as large, and the hold repair adds its margin: the latest arrival must stay inside the window.
    if {$late_time + 1.5 * $need + $::env(HOLD_SLACK_MARGIN) > $max - $budget_margin} {
      puts [format "boundary: %s early at %.1f ps, no room for delay (latest %.1f ps, window %s to %s)" \
        $name $early_time $late_time $min $max]
      continue
    }
    set slow [budget_path_delay $pin slow]
    set fast [budget_path_delay $pin fast]
    if {$slow eq "" || $fast eq "" || $slow <= 0.0} {
      puts "boundary: $name early at [format %.1f $early_time] ps, no data path to delay"
      continue
    }
    # A minimum delay to a pin that the view checks for hold adds its value to the hold requirement, so
    # the value is the pin's hold slack plus the delay wanted at the fast corner, where the hold repair
    # meets it and the cells that it adds take about fast / slow of their slow delay.
    set hold [get_property $pin slack_min]
    if {$hold eq ""} {
      puts "boundary: $name early at [format %.1f $early_time] ps, no hold check to extend"
      continue
    }
    set value [expr {$hold + $need * $fast / $slow}]
    set_min_delay -to $pin [format %.1f $value]
    lappend ::budget_min_delays $name
    puts [format "boundary: %s early at %.1f ps (window from %s), hold slack %.1f ps, held %.1f ps later at FF" \
      $name $early_time $min $hold [expr {$need * $fast / $slow}]]
    incr edits
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set sized [dict create]
  foreach row $late {
    lassign $row pin copy port early_time late_time min max
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    # Only paths from the top's input ports are sized: a path from a spine register reaches the
    # partitions through the shared response and dispatch multiplexers, where a larger cell loads the
    # other copies' paths (a trial on the eleventh pass's extraction took the latest rsp_data input
    # from 1,103.9 to 1,125.7 ps).
    # (from the endpoint back to the start; a register's path starts at the clock port)
    set pins [[$path path] pins]
    set start [lindex $pins end]
    if {![get_property $start is_port] || [get_full_name $start] in $clock_ports} {
      continue
    }
    set before [budget_arrivals $pin]
    set changed {}
    foreach point_pin $pins {
      if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $point_pin]
      set name [get_full_name $inst]
      if {[dict exists $sized $name]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
        continue
      }
      set cell [get_property $inst ref_name]
      set larger [budget_faster $cell]
      if {$larger eq ""} {
        continue
      }
      replace_cell $inst $larger
      dict set sized $name $cell
      lappend changed [list $inst $cell $larger]
    }
    if {![llength $changed]} {
      puts [format "boundary: %s/%s late at %.1f ps (window to %s), no cell on its path to size" $copy $port $late_time $max]
      continue
    }
    # the sizes stay only while the pin's hold slack stays above the flow's hold margin and its earliest
    # arrival inside its window
    set hold [get_property $pin slack_min]
    set after [budget_arrivals $pin]
    set early_after [expr {[llength $before] && [llength $after] ? $early_time + [lindex $after 0] - [lindex $before 0] : -1e9}]
    if {($hold ne "" && $hold < $::env(HOLD_SLACK_MARGIN)) || $early_after < $min + $budget_early_margin} {
      foreach change $changed {
        lassign $change inst cell larger
        replace_cell $inst $cell
      }
      puts [format "boundary: %s/%s late at %.1f ps, sizing taken back (hold %s ps, earliest %.1f ps)" $copy $port \
        $late_time $hold $early_after]
      continue
    }
    puts [format "boundary: %s/%s late at %.1f ps (window to %s), %s" $copy $port $late_time $max \
      [join [lmap change $changed {format "%s %s to %s" [get_full_name [lindex $change 0]] [lindex $change 1] [lindex $change 2]}] ", "]]
    incr edits [llength $changed]
  }
  return $edits
}
set ::budget_min_delays {}
