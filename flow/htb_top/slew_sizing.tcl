# Drivers of nets whose slew on the global routes exceeds the limit less a margin are sized up, one step
# of their family and threshold voltage a round.
#
# repair_design at global route buffers every net over the limit less its margin, but the incremental
# route after it lays some nets longer again, and detailed routing longer still: on the eleventh pass
# 19 pins were over the limit after the second repair_design and 38 at sign-off (SS, worst 0.405 ns),
# mostly inputs of the response data multiplexers, on nets of 100 to 160 um driven by BUFx2 to BUFx5
# (runs/htb_top_closure.rst, Twelfth pass). Sizing keeps the routes and the cell count; the margin covers
# the growth from global to detailed routing.
#
# Needs budget_larger (boundary.tcl).

set ::slew_sizing_margin 0.35
set ::slew_sizing_rounds 3

# load pins over the slew limit less the margin, at the worst corner, with their nets' drivers:
# {load driver} for each; the partitions' pins count, since their views set no limit of their own
proc slew_sizing_pins {limit} {
  set bound [expr {$limit / (1.0 + $::slew_sizing_margin)}]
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
        if {$slew ne "" && $slew > $bound && ($worst eq "" || $slew > [lindex $worst 1])} {
          set worst [list $pin $slew]
        }
      }
    }
    if {$worst ne ""} {
      lappend found [list [lindex $worst 0] $driver]
    }
  }
  return $found
}

# One round: each net with a pin over the limit less the margin gets its driver one size larger.
# Returns the number of drivers sized.
# The drivers are sized before the incremental route is opened, as in the boundary rounds (boundary.tcl).
proc slew_sizing_round {limit} {
  set sized [dict create]
  set missed 0
  foreach item [slew_sizing_pins $limit] {
    lassign $item pin driver
    if {[llength $driver] != 1} {
      incr missed
      continue
    }
    set inst [get_cells -quiet -of_objects $driver]
    if {![llength $inst]} {
      incr missed
      continue
    }
    set inst_name [get_full_name $inst]
    if {[dict exists $sized $inst_name]} {
      continue
    }
    # the clock trees keep their cells
    if {[regexp {^(clkbuf_|clkload|spine_|htree_)} $inst_name] || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
      incr missed
      continue
    }
    set cell [get_property $inst ref_name]
    set larger [budget_larger $cell]
    if {$larger eq ""} {
      incr missed
      continue
    }
    replace_cell $inst $larger
    dict set sized $inst_name $larger
  }
  puts [format "slew_sizing: %d drivers sized up, %d nets without a larger driver" [dict size $sized] $missed]
  return [dict size $sized]
}
