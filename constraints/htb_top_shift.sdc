set shift_period 10000

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable and test mode are held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# every input, the clocks included, comes from a BUFx4 of the tester interface, and every output drives
# one gate across about 20 um of wire (4 fF); the timing views are written with HTB_NO_DRIVERS
# set, since write_timing_model folds the driver into every arc
if {![info exists ::env(HTB_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# scan ports
# chains 0 to 40 shift on clk and chain 41 on hclk
set clk_chains {}
for {set chain 0} {$chain < 41} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_inputs [get_ports [lmap chain $clk_chains {string cat scan_in \[ $chain \]}]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {string cat scan_out \[ $chain \]}]]
set_input_delay {*}$clk_outside -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max 4000 [get_ports {scan_in[41]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[41]}]
set_output_delay {*}$hclk_outside -max 4000 [get_ports {scan_out[41]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[41]}]

# functional ports, 4.0 ns of the shift period like the scan ports
set clk_inputs [get_ports {host*_req_tvalid host*_req_tdata[*] host*_rsp_tready eng*_req_credit eng*_rsp_valid eng*_rsp_data[*]}]
set clk_outputs [get_ports {host*_req_tready host*_rsp_tvalid host*_rsp_tdata[*] host*_rsp_tuser[*] eng*_req_valid eng*_req_data[*] eng*_rsp_credit eng_rst_n}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max 4000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 4000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# resets
# in test mode the synchronizers pass rst_n and hresetn straight to the reset tree, so the pins are
# timed into their registers, bounded to 4.0 ns like the other shift inputs, with no hold check
set_max_delay -ignore_clock_latency 4000 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock domain crossings
# no chain mixes clk and hclk, and the bridge paths between them are the functional crossings, bounded
# as in the functional mode to one clk period, with no hold check
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
