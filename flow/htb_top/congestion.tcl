read_db $::env(TOP_CONGESTION_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# signals on M2 to M7 with the platform's adjustment; the partitions block M1 to M5 over their area
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(TOP_CONGESTION_REPORT) -verbose
