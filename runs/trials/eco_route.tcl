# Trial script, not a stage of the flow: the route of the cell ECO on the tenth pass and of the routing
# ECO before it (runs/htb_top_closure.rst, Cell ECO on the tenth pass), run through the flow's own run target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_cells.odb 5_4_eco_cells.sdc
set block [ord::get_db_block]

# the route stage's own setting: partition blockages, held clock nets as special wires without
# guides, blockage rings around their M4 pads, and no filler cells
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] held_wires.tcl]
set held [held_clock_nets $block]
hold_wires $held
puts "eco_route: [llength $held] clock nets held"
source $::env(PRE_DETAIL_ROUTE_TCL)

proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}
puts "eco_route: [llength [unwired_nets $block]] nets without wires"

# The routed database keeps the route stage's pin access for its own cells, while new and swapped
# cells have none. With that mix the router finished and then stopped the tool writing its access points
# back (segmentation fault in dbITerm::setAccessPoint under io::Writer::updateDbAccessPoints), so the
# whole set is cleared and pin access runs again for every cell.
set indexed 0
set slots 0
set masters [dict create]
foreach inst [$block getInsts] {
  set index [$inst getPinAccessIdx]
  if {$index >= 0} {
    incr indexed
    set slots [expr {max($slots, $index + 1)}]
  }
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < $slots} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
set cleared 0
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
  incr cleared
}
puts "eco_route: pin access of [dict size $masters] masters cleared ($indexed of [llength [$block getInsts]] cells indexed, $slots slots, $cleared block access points)"

# Approach B of the trial: every signal wire goes and the guides stay.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco_route: wires of $destroyed signal nets destroyed"
}

# A stop on DRT-1231 names a pin of a net that keeps its old wire. That wire goes too, and the route
# runs again in the same session.
set attempts $::env(ECO_ROUTE_ATTEMPTS)
set log_name $::env(LOG_DIR)/$::env(ECO_ROUTE_LOG).log
for {set attempt 1} {1} {incr attempt} {
  set start [clock seconds]
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1} message]
  puts "eco_route: attempt $attempt took [expr {[clock seconds] - $start}] s"
  if {!$failed} {
    break
  }
  puts "eco_route: attempt $attempt stopped: $message"
  set log [open $log_name]
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt >= $attempts || ![llength $pins]} {
    error "eco_route: detailed route stopped after $attempt attempts: $message"
  }
  set pin [lindex $pins end]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_route: no net on $pin"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_route: wire of [$net getName] destroyed for $pin"
}

# the flow's own end of the route stage: blockages deleted, held wires released
source $::env(POST_DETAIL_ROUTE_TCL)
puts "eco_route: [llength [unwired_nets $block]] nets without wires after the route"

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_routed.sdc
