source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] htree_hold.tcl]

# The held nets' detailed route has already written every pin's access points, and a second pin_access
# in the same session stopped with a segmentation fault in updateDbAccessPoints.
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

repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose

# Hold stays with the clock stage and the ECO. On global routes the first hold buffer stopped the
# session in updateDbAccessPoints; placed on placement estimates before the incremental route opened,
# detailed placement stopped in addDirtyNet on their nets, and placed inside it, the incremental route
# stopped with DRT-0300 (no preferred access point) on one of the 627.
global_route -start_incremental
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
spine_taps_off 1
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
spine_taps_off 0
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair_timing"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
