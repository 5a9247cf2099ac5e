# Detailed route of the nets that the ECO's repairs changed (eco.tcl), in a session that has run
# neither the global router nor a repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_4_eco_repaired.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set block [ord::get_db_block]

# the partitions' blockages and the layer settings of the routing stages
source $::env(PRE_GLOBAL_ROUTE_TCL)

set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "eco_route: $unrouted nets without wires"

if {$unrouted} {
  set_thread_count $::env(NUM_CORES)
  # On the seventh pass's routed database the router stopped three times with DRT-1231 (a pin without
  # access point), each time on a pin of an untouched net (runs/htb_top_closure.rst, Seventh pass). The
  # wire of that pin's net is then destroyed too and the route runs again, up to three times.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -verbose 1} message]} {
      break
    }
    puts "eco_route: detailed route attempt $attempt stopped: $message"
    set log [open $::env(LOG_DIR)/5_4_eco_route.log]
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$attempt >= 4 || ![llength $pins]} {
      error "eco_route: detailed route stopped: $message"
    }
    set iterm [$block findITerm [lindex $pins end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: detailed route stopped on [lindex $pins end], whose net cannot be routed again"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco_route: wire of [[$iterm getNet] getName] destroyed for [lindex $pins end]"
  }
}
deleteRoutingObstructions

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# timing on the routed result, after the database is written, since extraction rewrites its wires
set ::clock_tree_built 1
set ::env(HTB_SCAN_FREE) 1
source $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
puts "eco_route: after the ECO, worst over both corners:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "eco_route: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
