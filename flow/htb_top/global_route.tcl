source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] htree_hold.tcl]

# The flow's stage repairs after routing, reroutes what the repair moved and repairs antennas, and with
# the overflow of the first pass its last estimate found no routes (EST-0005) after 48 minutes. This
# stage routes only, and leaves slew, hold and antennas to the routed database.
pin_access
spine_taps_off 1
global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
spine_taps_off 0

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
