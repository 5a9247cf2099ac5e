foreach name {TOP_SDC TOP_PORT_SDC TOP_PORT_INSERTION} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]

# the SPEF reader takes a net named like an instance for that instance's pin
source [file join [file dirname [info script]] .. lib net_names.tcl]
puts "eco: [unique_net_names $block] nets renamed that share an instance's name"

# the partitions' blockages and the layer settings of the routing stages
source $::env(PRE_GLOBAL_ROUTE_TCL)

# timing as after the tree: the port budgets from the tree as built, scan_en free so that shift paths
# are repaired too
set ::clock_tree_built 1
set ::env(HTB_SCAN_FREE) 1
source $::env(TOP_SDC)
# The SDC that the stage loaded holds scan_en at 0, reading the file again only adds to it, and
# repair_design passes over a net that case analysis holds constant (the fourth pass routed
# scan_en_tree with its 9,142 pins unbuffered).
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Extracted parasitics for every routed net, from a session of their own (eco_extract.tcl). The
# placement estimate is taken first, so that the repairs estimate each net that they create or change
# on placement, while every other net keeps its extracted parasitics. (The global route below routes
# no net of the routed database, so an estimate from it stops with EST-0005; runs/htb_top_closure.rst,
# Seventh pass.)
estimate_parasitics -placement
# the kit has one set of RC rules for both corners; each corner reads the file, since one read leaves the
# fast corner's hold a few ps off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

proc eco_report {label} {
  puts "eco: $label, worst over both corners:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco: $label slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

eco_report before

# what each cell is and where it stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The repairs' edits call the global router back, which stops the tool (segmentation fault in
# addDirtyNet under swapMaster) until the router has run once in the session. On the routed database
# it routes no net, since every net has its wire.
spine_taps_off 1
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
spine_taps_off 0
global_route -start_incremental

# Setup by threshold voltage alone: the flavours of a cell share its layout, so a swap needs no new
# wire. This session only chooses the swaps; eco_apply.tcl makes them on the routed database in a fresh
# session, since here the router's callbacks take the wires off every net of a swapped cell (1,262 nets
# on the seventh pass's database), and the detailed route of such nets stopped with DRT-1231 on
# untouched scan-enable pins (runs/htb_top_closure.rst, Eighth pass). For the same reason hold stays
# with the global route stage, and repair_design, which builds a net's buffering from global routes
# that the routed nets do not have, stops with RSZ-0074.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

# The swap move also takes cells of another layout with the same width (a hold cell HB4xp67_R became
# BUFx4_SL on the seventh pass's database). Such a cell gets its own master back and is held, and the
# swaps run again, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
  set restored {}
  foreach inst [$block getInsts] {
    set was [dict get $before [$inst getName]]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
      error "eco: [$inst getName] moved ($was to $now)"
    }
    if {[footprint [lindex $was 0]] ne [footprint [lindex $now 0]]} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $was 0]]
      lappend restored [$inst getName]
    }
  }
  eco_report "round $round of threshold voltage swaps, [llength $restored] cells given their own master back"
  if {![llength $restored]} {
    break
  }
  set_dont_touch [get_cells $restored]
}
# Slew by threshold voltage on the routed wires (eco_slew.tcl), checked against hold and the partition
# inputs' windows (boundary.tcl).
source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] eco_slew.tcl]
set budget_delays [budget_windows $::env(TOP_PORT_SDC)]
budget_report "before the slew swaps" [budget_measure $budget_delays]
for {set round 1} {$round <= $::eco_slew_rounds} {incr round} {
  set swapped [eco_slew_round $budget_delays]
  eco_report "round $round of slew swaps, $swapped drivers"
  if {!$swapped} {
    break
  }
}
budget_report "after the slew swaps" [budget_measure $budget_delays]

# Hold by threshold voltage on the routed wires (eco_hold.tcl), checked against setup.
source [file join [file dirname [info script]] eco_hold.tcl]
for {set round 1} {$round <= $::eco_hold_rounds} {incr round} {
  set swapped [eco_hold_round]
  eco_report "round $round of hold swaps, $swapped cells"
  if {!$swapped} {
    break
  }
}
budget_report "after the hold swaps" [budget_measure $budget_delays]
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: the threshold voltage swaps changed the number of cells"
}

set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
puts $swaps "# threshold voltage swaps chosen by eco.tcl on extracted parasitics: instance, new master"
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $before [$inst getName]] 0]} {
    puts $swaps [list [$inst getName] $master]
    incr swapped
  }
}
close $swaps
puts "eco: $swapped threshold voltage swaps written for the routed database"
