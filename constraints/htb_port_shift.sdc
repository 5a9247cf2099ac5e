set period 10000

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

# scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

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

# functional ports keep their functional budgets, which leave most of the shift cycle unused
set_input_delay {*}$outside -max 580 $host_request_inputs
set_input_delay {*}$outside -min -30 $host_request_inputs
set_input_delay {*}$outside -max 545 $host_response_inputs
set_input_delay {*}$outside -min 0 $host_response_inputs
set_output_delay {*}$outside -max 470 $host_request_outputs
set_output_delay {*}$outside -min 0 $host_request_outputs
set_output_delay {*}$outside -max 535 $host_response_outputs
set_output_delay {*}$outside -min 0 $host_response_outputs
set_input_delay {*}$outside -max 706 $spine_inputs
set_input_delay {*}$outside -min 30 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
set_input_delay {*}$outside -max 840 $reset_inputs
set_input_delay {*}$outside -min 30 $reset_inputs
set_input_delay {*}$outside -max 760 $response_valid
set_input_delay {*}$outside -min 110 $response_valid
set_input_delay {*}$outside -max 1050 $response_inputs
set_input_delay {*}$outside -min 110 $response_inputs
set_output_delay {*}$outside -max 990 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max 706 $config_inputs
set_input_delay {*}$outside -min 5 $config_inputs
set_output_delay {*}$outside -max 735 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs
set_output_delay {*}$outside -max 710 $dispatch_outputs
set_output_delay {*}$outside -min 0 $dispatch_outputs

# scan ports
# the chains cross the spine from the top's west edge, which takes half of the shift cycle each way; the nearest
# copy's chain input arrives 14 ps after its mean clock
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 10 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
