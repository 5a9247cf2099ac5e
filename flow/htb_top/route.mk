# routing
# The router's overflow on the abstract without its M5 obstruction fell from 31,717 to 5,192 tracks between
# its fifth and tenth extra iteration (runs/htb_top_route.rst), so it gets thirty. The first complete pass
# goes on with any overflow that is left rather than stop at global route, and detailed routing is capped
# so that the pass ends.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 6
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/routed.tcl
