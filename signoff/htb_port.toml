include = "signoff/htb_port.limits.toml"
design = "designs/htb_port.json"

[files]
synth = "build/htb_port/results/asap7/htb_port/base/1_2_yosys.v"
odb = "build/htb_port/results/asap7/htb_port/base/6_final.odb"
gds = "build/htb_port/results/asap7/htb_port/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/htb_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htb_port_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "host_*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# the response crossbar delivers rsp_data and rsp_valid no earlier than 115 ps after the mean clock on any copy
[[timing.port]]
name = "rsp_*"
input_ns = [0.110, 0.706]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
input_ns = [0.030, 0.706]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2
