read_db $::env(TOP_CONGESTION_DB)

# layers, clock nets and partition blockages as in the flow's global route
source [file join [file dirname [info script]] route.tcl]

# Before the tree is built the clk net stands for the spine's leaf nets, which the flow routes as
# signals, so it leaves the clock layers too.
set clock_port_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_port_net getITermCount] > 100} {
  $clock_port_net setSigType SIGNAL
  puts "congestion: clk net with [$clock_port_net getITermCount] pins routed as a signal"
}

global_route -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_CONGESTION_REPORT)
