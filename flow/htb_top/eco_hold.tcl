# Hold by threshold voltage on the routed wires, in the ECO's session (eco.tcl) after its setup and slew
# swaps.
#
# The global route stage repairs hold with delay cells on the global routes' parasitics, and detailed
# routing moves some paths under the margin again; the ECO can add no cell on the routed wires. A slower
# threshold voltage keeps the cell's layout and adds delay: on each endpoint under eco_hold_target at the
# fast corner, the data cells of its earliest path go one step slower (super-low to low, low to regular),
# the cell with the most setup slack first, as long as that cell's setup slack at the slow corner stays
# above the setup margin plus eco_hold_setup_reserve; a swap that takes setup under the margin after the
# fact is taken back. Drivers that the slew step swapped (eco_slew.tcl) keep their voltage.
#
# Needs eco_slew.tcl, the session's two corners and extracted parasitics.

set ::eco_hold_rounds 6
set ::eco_hold_setup_reserve 10.0
# endpoints under this hold slack at the fast corner are worked on, a margin for the difference between
# the flow's extraction and sign-off's
set ::eco_hold_target 5.0

# the same cell one threshold voltage step slower, or {}
proc eco_hold_slower {cell} {
  if {![regexp {^(\w+)_ASAP7_75t_(SL|L)$} $cell -> base vt]} {
    return {}
  }
  set slower ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $slower]} {
      return {}
    }
  }
  if {![llength [get_lib_cells -quiet */$slower]]} {
    return {}
  }
  return $slower
}

# endpoints under the hold margin at the fast corner, worst first: {pin slack}
proc eco_hold_endpoints {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend found [list [$path pin] [expr {[$path slack] * 1e12}]]
  }
  return $found
}

# One round: on each endpoint under the margin, one cell of its earliest path one step slower. Returns
# the number of cells swapped.
proc eco_hold_round {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  set swapped [dict create]
  set none 0
  set endpoints [eco_hold_endpoints $::eco_hold_target]
  foreach item $endpoints {
    lassign $item pin slack
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    # data cells of the path, from the endpoint back to the launching register, partition or port; the
    # clock trees keep their cells
    set best {}
    foreach point [lrange [[$path path] pins] 1 end] {
      set inst [get_cells -quiet -of_objects $point]
      if {![llength $inst]} {
        break
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isBlock] || [[$db_inst getMaster] isSequential]} {
        break
      }
      if {[get_property $point direction] ne "output"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $swapped $name] || [dict exists $::eco_slew_done $name] || [regexp {^(clkbuf_|clkload|spine_|htree_)} $name] || [$db_inst isDoNotTouch]} {
        continue
      }
      set slower [eco_hold_slower [get_property $inst ref_name]]
      set setup [get_property $point slack_max]
      if {$slower eq "" || $setup eq "" || $setup < $setup_margin + $::eco_hold_setup_reserve} {
        continue
      }
      if {$best eq "" || $setup > [lindex $best 0]} {
        set best [list $setup $inst $name $slower $point]
      }
    }
    if {$best eq ""} {
      incr none
      continue
    }
    lassign $best setup inst name slower point
    dict set swapped $name [list [get_property $inst ref_name] $inst $point]
    replace_cell $inst $slower
  }
  # swapped back where setup came under its margin
  set back 0
  dict for {name item} $swapped {
    lassign $item cell inst point
    set setup [get_property $point slack_max]
    if {$setup ne "" && $setup < $setup_margin} {
      replace_cell $inst $cell
      dict unset swapped $name
      incr back
    }
  }
  puts [format "eco_hold: %d endpoints under %.0f ps at the fast corner, %d cells one step slower, %d without a cell to swap, %d swapped back" \
    [llength $endpoints] $::eco_hold_target [dict size $swapped] $none $back]
  return [dict size $swapped]
}
