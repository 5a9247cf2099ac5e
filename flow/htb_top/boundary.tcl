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
# partition's own mean below that pin (port_insertion.tcl), as in the flat check. An input earlier than its window's start
# plus budget_margin gets delay cells in front of its pin, as long as its latest arrival and its setup
# slack leave room; an input later than its window's end less the margin has the cells of its latest path
# in the top sized up one step a round, as long as its hold slack stays above the hold margin.
#
# Needs the stage's two corners (slow and fast), the top's SDC, TOP_PORT_SDC and TOP_PORT_INSERTION.

set ::budget_margin 10.0
set ::budget_delay_cell BUFx2_ASAP7_75t_R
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
  global budget_margin
  set early {}
  set late {}
  foreach row $rows {
    lassign $row pin copy port early_time late_time min max
    if {$early_time < $min + $budget_margin} {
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
  puts [format "boundary: %s, %d inputs, %d early and %d late within %.0f ps of their windows" $label [llength $rows] \
    [llength $early] [llength $late] $::budget_margin]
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

# One round: delay cells for the early inputs, one size step on the latest paths of the late ones.
# Returns the number of edits.
proc budget_round {delays round} {
  global budget_margin budget_delay_cell
  set rows [budget_measure $delays]
  lassign [budget_misses $rows] early late
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set edits 0

  foreach row $early {
    lassign $row pin copy port early_time late_time min max
    set need [expr {$min + $budget_margin - $early_time}]
    set setup [get_property $pin slack_max]
    # one delay cell adds about 25 ps at the slow corner; each must leave the latest arrival inside the
    # window and the setup slack above twice that
    set room [expr {min($max - $budget_margin - $late_time, $setup eq "" ? 0 : $setup - 50.0)}]
    set count [expr {min(int(ceil($need / 25.0)), int(floor($room / 25.0)))}]
    if {$count < 1} {
      puts [format "boundary: %s/%s early at %.1f ps, no room for a delay cell (latest %.1f ps, window %s to %s)" \
        $copy $port $early_time $late_time $min $max]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set k 0} {$k < $count} {incr k} {
      set name boundary_delay_${round}_${::budget_count}
      incr ::budget_count
      insert_buffer -buffer_cell $budget_delay_cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    }
    puts [format "boundary: %s/%s early at %.1f ps (window from %s), %d delay cells" $copy $port $early_time $min $count]
    incr edits $count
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
    # A hold buffer of the flow's repair on the path goes, where the pin's hold slack less the buffer's
    # early delay stays above the hold margin with room for the sizing.
    set removed 0
    foreach point_pin $pins {
      set inst [get_cells -quiet -of_objects $point_pin]
      if {![llength $inst] || ![regexp {^hold[0-9]+$} [get_full_name $inst]]
          || [get_property $point_pin direction] ne "output"} {
        continue
      }
      set hold [get_property $pin slack_min]
      set delays {}
      foreach edge {rise fall} {
        set input [get_property [get_pins [get_full_name $inst]/A] arrival_min_$edge]
        set output [get_property $point_pin arrival_min_$edge]
        if {$input ne "" && $output ne ""} {
          lappend delays [expr {$output - $input}]
        }
      }
      if {$hold eq "" || ![llength $delays]
          || $hold - [tcl::mathfunc::max {*}$delays] < $::env(HOLD_SLACK_MARGIN) + 10.0} {
        continue
      }
      set name [get_full_name $inst]
      remove_buffers [list $name]
      incr removed
      puts [format "boundary: %s/%s late at %.1f ps, hold buffer %s taken out (hold slack %.1f ps, buffer %.1f ps)" \
        $copy $port $late_time $name $hold [tcl::mathfunc::max {*}$delays]]
      break
    }
    if {$removed} {
      incr edits
      continue
    }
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
      set larger [budget_larger $cell]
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
    # the sizes stay only while the pin's hold slack stays above the flow's hold margin
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < $::env(HOLD_SLACK_MARGIN)} {
      foreach change $changed {
        lassign $change inst cell larger
        replace_cell $inst $cell
      }
      puts [format "boundary: %s/%s late at %.1f ps, sizing taken back (hold %.1f ps)" $copy $port $late_time \
        $hold]
      continue
    }
    puts [format "boundary: %s/%s late at %.1f ps (window to %s), %s" $copy $port $late_time $max \
      [join [lmap change $changed {format "%s %s to %s" [get_full_name [lindex $change 0]] [lindex $change 1] [lindex $change 2]}] ", "]]
    incr edits [llength $changed]
  }
  return $edits
}
set ::budget_count 0
