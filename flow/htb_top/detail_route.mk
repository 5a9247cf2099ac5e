# detailed routing
# Detailed routing is capped so that a pass ends. The first pass's route, from 4,935 tracks of global
# overflow, took 104 minutes for six iterations at 8 threads and left 9,731 violations, falling by less
# than a tenth an iteration at the end (runs/htb_top_route.rst).
# The fourth pass took 6,787 s for thirteen iterations at 11 threads, falling from 2,394 violations after
# the fifth to 831; the fifth pass stops after the ninth to end within its session.
# The ninth pass stopped after the ninth iteration with 18 violations, which signoff read as 11 M3
# markers and 4 shorts; the trial on the eighth pass's placement had 5 after the ninth. Late iterations
# with few violations take a minute or two each, and the router ends early at none, so the cap is 16.
export DETAILED_ROUTE_END_ITERATION = 16

export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_held.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/routed.tcl

# The kit has no antenna rules and no diode cell, so the antenna repair after detailed routing finds
# nothing, and on the third pass's route it ran over 20 minutes.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
