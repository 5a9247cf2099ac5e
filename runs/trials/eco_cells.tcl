# Trial script, not a stage of the flow: the cell ECO on the tenth pass (runs/htb_top_closure.rst,
# Cell ECO on the tenth pass), run through the flow's own run target at 4 threads.
# Trial: cell edits on the routed top that its extracted parasitics can judge. Hold delay cells stand
# at the failing endpoint's pin, so that the new net is a few microns and the routed wire stays on the
# old net; slow nets get a larger driver, whose wire is unchanged. Every unchanged cell is locked, the
# changed ones are legalized, and the nets on them lose their wires for eco_route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source [file join $::env(TOP_HOOKS) .. lib net_names.tcl]
puts "eco_cells: [unique_net_names $block] nets renamed that share an instance's name"
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
set ::env(HTB_SCAN_FREE) 1
source $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc eco_report {label} {
  puts "eco_cells: $label, worst over both corners:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  puts "eco_cells: $label slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
eco_report before

remove_fillers

# The edits call the global router back, which stops the tool until the router has run once in the
# session (eco.tcl); on the routed database it routes no net.
spine_taps_off 1
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_cells_start.rpt
spine_taps_off 0
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ---- slew: larger drivers
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc family {name} {
  if {[regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size fast vt]} {
    return [list $base $size $fast $vt]
  }
  return {}
}
# the larger masters of a cell's family and threshold voltage, smallest first
proc larger_masters {master_name} {
  set parts [family $master_name]
  if {![llength $parts]} {
    return {}
  }
  lassign $parts base size fast vt
  set own [expr {$size + ($fast eq "f" ? 0.5 : 0)}]
  set options {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [family [$master getName]]
      if {[llength $other] && [lindex $other 0] eq $base && [lindex $other 3] eq $vt} {
        set other_size [expr {[lindex $other 1] + ([lindex $other 2] eq "f" ? 0.5 : 0)}]
        if {$other_size > $own} {
          lappend options [list $other_size [$master getName]]
        }
      }
    }
  }
  return [lmap option [lsort -real -index 0 $options] {lindex $option 1}]
}
set sized 0
set unsized {}
for {set round 1} {$round <= 4} {incr round} {
  set drivers [dict create]
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {![dict size $drivers]} break
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend unsized $name
      continue
    }
    set options [larger_masters [[$inst getMaster] getName]]
    if {![llength $options]} {
      lappend unsized "$name ([[$inst getMaster] getName])"
      continue
    }
    replace_cell [get_cells $name] [lindex $options 0]
    incr changed
    incr sized
  }
  eco_report "slew round $round, $changed drivers sized up"
  if {!$changed} break
}
puts "eco_cells: $sized driver sizings; drivers left as they were: [lsort -unique $unsized]"

# ---- hold: a delay cell at each failing endpoint's pin
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
set setup_keep [expr {$::env(ECO_SETUP_KEEP) * 1e-12}]
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc min_slack {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  return [expr {$path eq "" ? 1.0 : [$path slack]}]
}
proc max_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  return [expr {$path eq "" ? 1.0 : [$path slack]}]
}
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [$path pin]
  if {[$pin is_top_level_port]} continue
  lappend endpoints [get_full_name $pin]
}
set endpoints [lrange [lsort -unique $endpoints] 0 599]
puts "eco_cells: [llength $endpoints] endpoints under [expr {$hold_margin * 1e12}] ps of hold"
set inserted 0
set refused {}
set index 0
foreach name $endpoints {
  set pin [get_pins $name]
  set hold_before [min_slack $pin]
  set setup_before [max_slack $pin]
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts "eco_cells: no instance pin for $name"
    lappend refused $name
    continue
  }
  puts "eco_cells: endpoint $name, hold [format %.1f [expr {$hold_before * 1e12}]] ps, setup [format %.1f [expr {$setup_before * 1e12}]] ps"
  lassign [$iterm getAvgXY] found x y
  set original_net [$iterm getNet]
  set buffer_name eco_hold_[incr index]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer_name
  # the new cell drives the endpoint's pin now (the command adds a number to the name)
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match eco_hold_* [[$driver getInst] getName]]} {
    error "eco_cells: no delay cell found on $name after insert_buffer"
  }
  set buffer [$driver getInst]
  set kept 0
  foreach cell $delay_cells {
    if {[[$buffer getMaster] getName] ne $cell} {
      replace_cell [get_cells [$buffer getName]] $cell
    }
    set hold_after [min_slack $pin]
    set setup_after [max_slack $pin]
    # the old net's extracted wire no longer reaches its new load in the timing graph, so the setup
    # cost is read as the change at the endpoint, taken once and a half
    set setup_cost [expr {1.5 * ($setup_before - $setup_after)}]
    if {$setup_before - $setup_cost < $setup_keep} {
      break
    }
    set kept $cell
    if {$hold_after >= $hold_margin} {
      break
    }
  }
  if {$kept eq "0"} {
    # back as it was
    set new_net [[$buffer findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $original_net
    odb::dbInst_destroy $buffer
    if {$new_net ne "NULL" && ![llength [$new_net getITerms]]} {
      odb::dbNet_destroy $new_net
    }
    lappend refused $name
    continue
  }
  if {[[$buffer getMaster] getName] ne $kept} {
    replace_cell [get_cells [$buffer getName]] $kept
  }
  incr inserted
  puts [format "eco_cells: %s %s, hold %.1f to %.1f ps, setup %.1f ps before" $name $kept \
    [expr {$hold_before * 1e12}] [expr {[min_slack $pin] * 1e12}] [expr {$setup_before * 1e12}]]
}
puts "eco_cells: $inserted delay cells inserted, [llength $refused] endpoints left for lack of setup: $refused"
eco_report "after hold cells (the changed nets' wires read short)"

# ---- legalize the new and changed cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---- nets on new, moved or resized cells lose their wires
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_cells: $added cells added, $changed moved or resized; [dict size $touched] nets touched, wires of $destroyed destroyed"

spine_taps_off 1
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_cells.rpt
spine_taps_off 0

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_cells.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_cells.sdc
