# The port net, the trunk and the H-tree are routed alone in a stage of their own and written as held
# special wires. In the sixth pass, with this route and the global route in one session, every later
# pin access update of that session stopped the tool (segmentation faults in updateDbAccessPoints under
# the incremental global route and in addDirtyNet under detailed placement, DRT-0300 once), in four
# runs of the global route stage (runs/htb_top_closure.rst, Sixth pass); the global route stage now
# starts from this stage's database in a fresh session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] htree_hold.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_0_held.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_0_held.sdc
