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

# the held clock nets become special wires again, so that the detailed router leaves them as routed
source [file join [file dirname [info script]] held_wires.tcl]
set held [held_clock_nets $block]
hold_wires $held
puts "eco: [llength $held] clock nets held"

# what each cell is and where it stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The repairs' edits call the global router back, which stops the tool (segmentation fault in
# addDirtyNet under swapMaster) until the router has run once in the session. On the routed database
# it routes no net, since every net has its wire; the incremental route then takes the nets that the
# repairs change.
spine_taps_off 1
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
spine_taps_off 0
global_route -start_incremental

# Setup first by threshold voltage alone: the flavours of a cell share its layout, so a swap needs no
# new wire. Then hold, whose new buffers are routed below.
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
eco_report "after the threshold voltage swaps"
# repair_design is left out: once the router has run in the session it builds each net's buffering
# from the global routes, which the routed database's nets do not have (RSZ-0074 on the seventh pass's
# database), so slew and capacitance are repaired at global route only.

# a cell that changed only its threshold voltage keeps its footprint and its wires
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

# Hold buffers in the ECO need a detailed route of their nets, which has not yet run to its end on this
# top (DRT-1231 on untouched scan-enable pins, four times in two passes), so the stage repairs hold
# only where this switch is set.
set eco_hold 0
if {!$eco_hold} {
  # Threshold voltage swaps only, and the routed wires stay as they are: the incremental global route is
  # not ended, since it takes the wires off every net of a swapped cell, and the detailed route of those
  # nets stopped with DRT-1231 on an untouched pin (runs/htb_top_closure.rst, Eighth pass).
  # The swap move also takes cells of another layout with the same width (a hold cell HB4xp67_R became
  # BUFx4_SL on the seventh pass's database); such a cell gets its own master back.
  set swapped 0
  set restored 0
  foreach inst [$block getInsts] {
    set was [dict get $before [$inst getName]]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$was eq $now} {
      continue
    }
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
      error "eco: [$inst getName] moved ($was to $now)"
    }
    if {[footprint [lindex $was 0]] ne [footprint [lindex $now 0]]} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $was 0]]
      incr restored
      continue
    }
    incr swapped
  }
  puts "eco: $restored cells given their own master back"
  eco_report "after the threshold voltage swaps alone"
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco: the threshold voltage swaps changed the number of cells"
  }
  puts "eco: $swapped cells swapped in threshold voltage, no wire changed; hold is left to the global route stage"
  puts "eco: [release_wires $block] held nets get their wires back"
  deleteRoutingObstructions
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
  exit
}

remove_fillers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_report "after hold repair, on placement estimates for the changed nets"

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

# Every net on a cell that is new, moved or changed in size is routed again.
set touched [dict create]
set added 0
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} {
      continue
    }
    if {[lrange $was 1 end] eq [lrange $now 1 end] && [footprint [lindex $was 0]] eq [footprint [lindex $now 0]]} {
      incr swapped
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
set destroyed 0
dict for {name net} $touched {
  if {[$net isSpecial]} {
    error "eco: held clock net $name changed"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "eco: first new cells: [lrange $new_cells 0 9]"
puts "eco: $added cells added, $changed moved or resized, $swapped swapped in threshold voltage only, $removed removed; [dict size $touched] nets touched, wires of $destroyed destroyed"

spine_taps_off 1
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
spine_taps_off 0

puts "eco: [release_wires $block] held nets get their wires back"
filler_placement $::env(FILL_CELLS)
global_connect
deleteRoutingObstructions

# The changed nets are routed in a session of their own (eco_route.tcl): in this session, after the
# global router and the repairs, the detailed router reported 2.8 million violations at 40% of its first
# iteration on the seventh pass's database, where a session that only routes read 6,635 after its first.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
