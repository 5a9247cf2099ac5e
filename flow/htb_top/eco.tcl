source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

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

proc eco_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  # the kit has one set of RC rules for both corners; each corner reads the file, since one read leaves
  # the fast corner's hold a few ps off
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  puts "eco: $label, worst over both corners:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco: $label slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

proc eco_wired_nets {} {
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return $wired
}

eco_parasitics 5_4_eco_before
eco_report before

# The repairs judge nets by global routes. With the extracted parasitics alone, repair_timing had no
# estimate for a new net and spent 15 minutes on one setup pass without a move, and incremental global
# routing on the routed database alone stops at the first edit (GRT-0703), so the stage routes globally
# once before it opens the incremental routing.
remove_fillers

# what each cell is and where it stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [eco_wired_nets] nets with wires before the repair"

spine_taps_off 1
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
spine_taps_off 0
estimate_parasitics -global_routing
global_route -start_incremental
puts "eco: [eco_wired_nets] nets with wires after the global route"

# The placement stage's remove_buffers takes out the scan_en buffer of the floorplan, and repair_design
# leaves a net that a port drives, so a scan_en that reaches the SE pins itself gets its buffer again.
set scan_port_net [[$block findBTerm scan_en] getNet]
if {[llength [$scan_port_net getITerms]] > 1} {
  set scan_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
  set scan_box [$scan_pin getBBox]
  set scan_x [expr {([$scan_box xMin] + [$scan_box xMax]) / 2.0 / [$block getDefUnits]}]
  set scan_y [expr {([$scan_box yMin] + [$scan_box yMax]) / 2.0 / [$block getDefUnits]}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$scan_port_net getName] -location [list $scan_x $scan_y] \
    -buffer_name scan_en_buffer -net_name scan_en_tree
  set scan_buffer [[lindex [$scan_port_net getITerms] 0] getInst]
  set scan_tree [[$scan_buffer findITerm Y] getNet]
  puts "eco: scan_en buffered again by [$scan_buffer getName], [llength [$scan_tree getITerms]] pins on [$scan_tree getName]"
}

repair_design
puts "eco: [eco_wired_nets] nets with wires after repair_design"
# Removing a buffer merges two nets, which incremental global routing could not follow on the routed
# database (GRT-0013), so the setup repair keeps every buffer.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
puts "eco: [eco_wired_nets] nets with wires after repair_timing"

# only the new and resized cells move
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# every net on a cell that is new, resized or moved is routed again
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} {
      continue
    }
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
set removed 0
dict for {name inst_before} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
# The incremental global route has already taken the wires off each net that it routed again during
# the repairs, so most touched nets arrive here without wires (the fourth pass destroyed none here).
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $added cells added, $changed resized or moved, $removed removed; [dict size $touched] nets touched, wires of $destroyed destroyed here"

global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# nets left without wires for the detailed router
set unrouted 0
set untouched 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {![dict exists $touched [$net getName]]} {
    incr untouched
  }
}
puts "eco: $unrouted nets without wires go to the detailed router, $untouched of them not on a changed cell"

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
deleteRoutingObstructions

eco_parasitics 5_4_eco_after
eco_report after

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
