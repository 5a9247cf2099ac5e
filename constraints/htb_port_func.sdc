set period 1176

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the sram macros have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# the flow reads this file with HTB_SCAN_FREE set, so that scan_en is buffered and the shift paths get hold repair
if {![info exists ::env(HTB_SCAN_FREE)]} {
  # scan enable is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# a BUFx4 of the top drives every input and a BUFx8 of the clock tree the clock pin, and each output sees one
# repeater input and a short wire (2 fF); the timing views are written with HTB_NO_DRIVERS set, since
# write_timing_model folds the driver into every arc
if {![info exists ::env(HTB_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set host_request_inputs [get_ports {host_req_tvalid host_req_tdata[*]}]
set host_response_inputs [get_ports {host_rsp_tready}]
set host_request_outputs [get_ports {host_req_tready}]
set host_response_outputs [get_ports {host_rsp_tvalid host_rsp_tdata[*] host_rsp_tuser[*]}]
set spine_inputs [get_ports {port_id[*] disp_grant}]
set reset_inputs [get_ports {rst_n}]
set response_valid [get_ports {rsp_valid}]
set response_inputs [get_ports {rsp_data[*]}]
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set spine_outputs [get_ports {init_done}]
set dispatch_outputs [get_ports {disp_admit disp_valid disp_data[*]}]
set response_outputs [get_ports {rsp_head_slot[*]}]
set config_outputs [get_ports {cfg_done cfg_rdata[*]}]

# budgets past the 470 ps of the host ports and the 706 / 600 ps of the spine ports come from flat timing of the
# routed top at SS, each the latest arrival or earliest required time of the eight copies, rounded outward

# host ports
# the top grants 420 ps outside its pins and its port buffer and wire take about 50 ps more, but the copies
# farthest from their pins receive requests up to 576 ps and response ready up to 542 ps after the mean clock,
# and must deliver responses 529 ps before it; a request can arrive 26 ps before the clock on u_port2
set_input_delay {*}$outside -max 580 $host_request_inputs
set_input_delay {*}$outside -min -30 $host_request_inputs
set_input_delay {*}$outside -max 545 $host_response_inputs
set_input_delay {*}$outside -min 0 $host_response_inputs
set_output_delay {*}$outside -max 470 $host_request_outputs
set_output_delay {*}$outside -min 0 $host_request_outputs
set_output_delay {*}$outside -max 535 $host_response_outputs
set_output_delay {*}$outside -min 0 $host_response_outputs

# spine ports
# the spine has no register stage, so its repeaters deliver 0.6 of the cycle after the top's clock (706 ps) and a
# registered output crosses the spine to the top's registers in about half a cycle (600 ps)
# port_id is tied at the top and is timed like a spine input
set_input_delay {*}$outside -max 706 $spine_inputs
set_input_delay {*}$outside -min 30 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# the reset tree's last register reaches the copies up to 837 ps after their mean clock
set_input_delay {*}$outside -max 840 $reset_inputs
set_input_delay {*}$outside -min 30 $reset_inputs

# the response crossbar delivers rsp_valid up to 756 ps and rsp_data up to 1,067 ps after the mean clock, and
# neither before 115 ps on any copy; the early bound is kept there, since hold delay on these pins costs the top's
# setup
# rsp_data is held to 1,050 ps, the most that its pin buffer and the setup of the response registers leave at SS,
# so the top must deliver it 17 ps earlier on u_port0
set_input_delay {*}$outside -max 760 $response_valid
set_input_delay {*}$outside -min 110 $response_valid
set_input_delay {*}$outside -max 1050 $response_inputs
set_input_delay {*}$outside -min 110 $response_inputs
set_output_delay {*}$outside -max 990 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# configuration writes reach the nearest copies 6 ps after their mean clock, and reads must leave 731 ps
set_input_delay {*}$outside -max 706 $config_inputs
set_input_delay {*}$outside -min 5 $config_inputs
set_output_delay {*}$outside -max 735 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# dispatch data must leave 708 ps for the request crossbar on the farthest copy
set_output_delay {*}$outside -max 710 $dispatch_outputs
set_output_delay {*}$outside -min 0 $dispatch_outputs

# scan ports
# the early bound is the shift mode's, so that the flow, which repairs in this mode with scan_en free, gives
# the chains' first flops the hold that the nearest copy needs
set_input_delay {*}$outside -max 706 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 10 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
