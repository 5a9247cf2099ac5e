name,figure,value
htb_port,bench_cycles,4898
htb_port,bench_dispatched_per_cycle,3.976
htb_port,bench_policed_per_cycle,8
htb_port,bench_responses_per_cycle,3.973
htb_port,cell_area_um2,4521.96
htb_port,core_area_um2,10749.5
htb_port,die_area_um2,11202.1
htb_port,excepted_endpoints,0
htb_port,exceptions,2
htb_port,hold_slack_ns,0.007792
htb_port,period_ns,1.176
htb_port,power_mw,58.2504
htb_port,setup_slack_ns,0.001231
htb_port,synth_cells,27253
htb_port,timed_endpoints,20262
htb_port,wire_length_um,185811
htb_top,bench_cycles,4898
htb_top,bench_dispatched_per_cycle,3.976
htb_top,bench_policed_per_cycle,8
htb_top,bench_responses_per_cycle,3.973
htb_top,cell_area_um2,8809.67
htb_top,core_area_um2,118623
htb_top,die_area_um2,119414
htb_top,excepted_endpoints,490
htb_top,exceptions,18
htb_top,hold_slack_ns,-0.001405
htb_top,max_delays_ns,7.676
htb_top,period_ns,1.176
htb_top,power_mw,493.689
htb_top,setup_slack_ns,-0.037201
htb_top,synth_cells,41777
htb_top,timed_endpoints,46722
htb_top,wire_length_um,1.35622e+06
