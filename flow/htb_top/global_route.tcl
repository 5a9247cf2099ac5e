source $::env(SCRIPTS_DIR)/load.tcl
# the held clock nets come routed from their own stage (held_route.tcl)
load_design 5_0_held.odb 5_0_held.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set held_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[odb::dbIntProperty_find $net held_wire] ne "NULL"} {
    incr held_nets
  }
}
if {!$held_nets} {
  error "global_route: no held clock net in 5_0_held.odb"
}
puts "global_route: $held_nets held clock nets from the held route's stage"

spine_taps_off 1
global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
spine_taps_off 0

# timing on the global routes, constrained as after the tree
set ::clock_tree_built 1
set ::env(HTB_SCAN_FREE) 1
source $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes, so that detailed routing sees the repeaters once. On the fifth pass's
# 1,524 tracks of overflow the maze stage of the incremental router had not finished the first net in
# 38 minutes; at the 571 tracks of the cut east channel it routes about a thousand nets a minute.
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
spine_taps_off 1
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
spine_taps_off 0
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair_design"

# A second pass on the new global routes. In the eighth pass 40 pins were still over the limit after the
# first, and the routed layout had 163, on nets of 90 to 190 um laid 1.6 to 1.7 times their half
# perimeter through the spine, so this pass keeps a wider slew margin.
repair_design -slew_margin 35 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
spine_taps_off 1
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design2.rpt
spine_taps_off 0
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after the second repair_design"

repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose

global_route -start_incremental
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
spine_taps_off 1
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
spine_taps_off 0
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair_timing"

# The repaired database before the boundary and slew steps, for a look at what they change.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb

# The partitions' boundary budgets (boundary.tcl): the early inputs get minimum delays that the hold
# repair below meets.
source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] slew_sizing.tcl]
proc reroute_edits {label} {
  global_route -start_incremental
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  spine_taps_off 1
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
  spine_taps_off 0
  estimate_parasitics -global_routing
}
set budget_delays [budget_windows $::env(TOP_PORT_SDC)]
budget_report "global route" [budget_measure $budget_delays]
puts "global_route: [budget_round $budget_delays 0 early] early inputs held for the hold repair"

# Hold on the global routes at both corners, in a session that has routed no net in detail. In the
# sixth pass, in a session after the held route's detailed route, hold buffers stopped the tool in all
# three places tried (runs/htb_top_closure.rst, Sixth pass). The margin stays at the clock stage's 10 ps:
# at 20 ps the ninth pass had 6,218 endpoints under it, which the repair takes one by one at about 30 a
# minute, and -max_iterations did not stop it (runs/htb_top_closure.rst, Ninth pass, global route).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
spine_taps_off 1
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_hold.rpt
spine_taps_off 0
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after hold repair"
budget_report "after hold repair" [budget_measure $budget_delays]
budget_release

# After the last repair of the session (see boundary.tcl): the late port paths made faster, then the
# slew margin for detailed routing (slew_sizing.tcl), each round of edits on new global routes. The late
# rounds check each changed input's hold slack; the sized drivers' effect on hold is only reported, by
# the worst hold slack after them, since no repair may follow in this session.
for {set round 0} {$round < $::budget_rounds} {incr round} {
  set edits [budget_round $budget_delays $round late]
  reroute_edits budget_$round
  puts "global_route: boundary round $round, $edits edits"
  if {!$edits} {
    break
  }
}
budget_report "after the boundary rounds" [budget_measure $budget_delays]

# the library's limit on every standard cell input of the kit
set slew_limit 320
for {set round 0} {$round < $::slew_sizing_rounds} {incr round} {
  set sized [slew_sizing_round $slew_limit]
  reroute_edits slew_$round
  puts "global_route: slew sizing round $round, $sized drivers, [sta::max_slew_violation_count] slew violations"
  if {!$sized} {
    break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
