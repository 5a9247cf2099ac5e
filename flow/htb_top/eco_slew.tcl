# Slew on the routed wires by threshold voltage, in the ECO's session (eco.tcl) after its setup swaps.
#
# The global route stage sizes the drivers of nets near the slew limit (slew_sizing.tcl), but detailed
# routing lays some of them longer still, and the ECO can change no cell's size on the routed wires.
# A faster threshold voltage keeps the cell's layout and lowers its output transition: on the eleventh
# pass 29 of the 38 pins over the limit at SS were driven by buffers at the low threshold
# voltage (runs/htb_top_closure.rst, Twelfth pass). Each driver of an input over the limit
# goes to the super-low threshold voltage, unless its hold slack at the fast corner or the earliest
# arrival at a partition input that it reaches would fall under its margin; a swap that does so after the
# fact is taken back.
#
# Needs boundary.tcl (budget_windows, budget_measure, budget_misses) with TOP_PORT_SDC and
# TOP_PORT_INSERTION, and the session's extracted parasitics.

set ::eco_slew_limit 320
set ::eco_slew_rounds 2
set ::eco_slew_kept [dict create]
set ::eco_slew_done [dict create]

# {load driver} for each net with an input over the limit at the worst corner. A partition's pins
# count: its view sets no limit of its own, though each drives an input buffer of the partition (on the
# eleventh pass 277 of them were over the limit at SS, up to 550 ps, which no check of the top reads).
proc eco_slew_loads {limit} {
  set found {}
  foreach net [get_nets -quiet *] {
    set driver {}
    set worst {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        lappend driver $pin
      } elseif {$direction eq "input"} {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit && ($worst eq "" || $slew > [lindex $worst 1])} {
          set worst [list $pin $slew]
        }
      }
    }
    if {$worst ne "" && [llength $driver] == 1} {
      lappend found [list [lindex $worst 0] [lindex $driver 0]]
    }
  }
  return $found
}

# the same cell at the super-low threshold voltage, or {}
proc eco_slew_faster {cell} {
  if {![regexp {^(\w+)_ASAP7_75t_(R|L)$} $cell -> base vt]} {
    return {}
  }
  set faster ${base}_ASAP7_75t_SL
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $faster]} {
      return {}
    }
  }
  if {![llength [get_lib_cells -quiet */$faster]]} {
    return {}
  }
  return $faster
}

# the cells on the earliest path to a pin at the slow corner, as full names
proc eco_slew_early_cells {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -corner slow -group_path_count 1 \
    -endpoint_path_count 1] 0]
  set cells {}
  if {$path ne ""} {
    foreach point [[$path path] pins] {
      lappend cells [get_full_name [get_cells -of_objects $point]]
    }
  }
  return $cells
}

# One round: drivers swapped to the super-low threshold voltage, and those that took hold or a window's
# start under its margin swapped back, and kept at their voltage in later rounds. Returns the number
# of drivers swapped.
proc eco_slew_round {delays} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set rows [dict create]
  foreach row [budget_measure $delays] {
    dict set rows [get_full_name [lindex $row 0]] $row
  }
  set swapped [dict create]
  set held 0
  set loads [eco_slew_loads $::eco_slew_limit]
  set at_partitions 0
  foreach item $loads {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects [lindex $item 0]]] getMaster] isBlock]} {
      incr at_partitions
    }
  }
  puts "eco_slew: [llength $loads] nets with an input over the limit, $at_partitions of them worst at a partition or macro pin"
  foreach item $loads {
    lassign $item load out
    set inst [get_cells -of_objects $out]
    set name [get_full_name $inst]
    if {[dict exists $swapped $name] || [dict exists $::eco_slew_kept $name]} {
      continue
    }
    # the clock trees keep their cells
    if {[regexp {^(clkbuf_|clkload|spine_|htree_)} $name] || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
      continue
    }
    set cell [get_property $inst ref_name]
    set faster [eco_slew_faster $cell]
    if {$faster eq ""} {
      continue
    }
    set hold [get_property $out slack_min]
    if {$hold ne "" && $hold < $margin + 10.0} {
      incr held
      continue
    }
    replace_cell $inst $faster
    dict set swapped $name [list $cell $out $inst]
  }
  # swapped back where hold or an input window's start came under its margin
  set back 0
  set after [dict create]
  foreach row [budget_measure $delays] {
    dict set after [get_full_name [lindex $row 0]] $row
  }
  set undo [dict create]
  dict for {name item} $swapped {
    lassign $item cell out inst
    set hold [get_property $out slack_min]
    if {$hold ne "" && $hold < $margin} {
      dict set undo $name 1
    }
  }
  dict for {pin row} $after {
    set early [lindex $row 3]
    set min [lindex $row 5]
    if {$early < $min + $::budget_early_margin && $early < [lindex [dict get $rows $pin] 3]} {
      foreach name [eco_slew_early_cells [lindex $row 0]] {
        if {[dict exists $swapped $name]} {
          dict set undo $name 1
        }
      }
    }
  }
  dict for {name -} $undo {
    lassign [dict get $swapped $name] cell out inst
    replace_cell $inst $cell
    dict unset swapped $name
    dict set ::eco_slew_kept $name 1
    incr back
  }
  foreach name [dict keys $swapped] {
    dict set ::eco_slew_done $name 1
  }
  puts [format "eco_slew: %d drivers to the super-low threshold voltage, %d left for hold, %d swapped back" \
    [dict size $swapped] $held $back]
  return [dict size $swapped]
}
