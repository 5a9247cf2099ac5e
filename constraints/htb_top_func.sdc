set clk_period 1176
set hclk_period 2500

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable and test mode are held low in functional operation
# the clock stage reads this file with HTB_SCAN_FREE set, so that scan_en is buffered and the shift paths get hold repair
if {![info exists ::env(HTB_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # chains stitched by placement hop up to the width of the spine, and shift runs at 10 ns, so in the
  # flow the scan inputs are repaired for hold only; the shift mode's own SDC times their setup
  set_false_path -setup -to [get_pins -hierarchical */SI]
}
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# every input, the clocks included, comes from a BUFx4 of the neighbouring block, and every output drives
# one gate of that block across about 20 um of wire (4 fF); the timing views are written with
# HTB_NO_DRIVERS set, since write_timing_model folds the driver into every arc
if {![info exists ::env(HTB_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# host ports
set host_inputs [get_ports {host*_req_tvalid host*_req_tdata[*] host*_rsp_tready}]
set host_outputs [get_ports {host*_req_tready host*_rsp_tvalid host*_rsp_tdata[*] host*_rsp_tuser[*]}]
set_input_delay {*}$clk_outside -max 420 $host_inputs
set_input_delay {*}$clk_outside -min 0 $host_inputs
set_output_delay {*}$clk_outside -max 420 $host_outputs
set_output_delay {*}$clk_outside -min 0 $host_outputs

# engine ports
set engine_inputs [get_ports {eng*_req_credit eng*_rsp_valid eng*_rsp_data[*]}]
set engine_outputs [get_ports {eng*_req_valid eng*_req_data[*] eng*_rsp_credit eng_rst_n}]
set_input_delay {*}$clk_outside -max 590 $engine_inputs
set_input_delay {*}$clk_outside -min 0 $engine_inputs
set_output_delay {*}$clk_outside -max 590 $engine_outputs
set_output_delay {*}$clk_outside -min 0 $engine_outputs

# AHB-Lite ports
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max 1125 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1125 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# scan ports
# idle in this mode, and given the 40% of the period that they have while shifting
set clk_chains {}
for {set chain 0} {$chain < 41} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_inputs [get_ports [lmap chain $clk_chains {string cat scan_in \[ $chain \]}]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {string cat scan_out \[ $chain \]}]]
set_input_delay {*}$clk_outside -max 470 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 470 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max 1000 [get_ports {scan_in[41]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[41]}]
set_output_delay {*}$hclk_outside -max 1000 [get_ports {scan_out[41]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[41]}]

# asynchronous resets
# rst_n and hresetn are asynchronous at the pins and reach only the clear pins of their synchronizers,
# so they are bounded to one period of their own clock and have no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clock domain crossings
# clk and hclk meet only in the configuration bridge and the ready status, where request, acknowledge,
# busy and ready pass two-flop synchronizers and the address, data and read data stay in hold registers
# until the far side has seen its synchronized strobe, two edges later at least. Each path is bounded
# to one clk period, so that every held bit settles before the strobe that samples it, and hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
