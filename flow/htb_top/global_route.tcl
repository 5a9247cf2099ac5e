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

# Repair stays with the clock stage and the ECO. On global-route parasitics every repeater that
# repair_design adds is routed at once by the global router's maze stage (updateDirtyRoutes under
# ensureWireParasitic), which on this overflow had not finished the first of 62,985 nets in 38 minutes.

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
