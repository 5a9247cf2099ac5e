include = "signoff/htb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/htb_top/results/asap7/htb_top/base/1_2_yosys.v"
odb = "build/htb_top/results/asap7/htb_top/base/6_final.odb"
gds = "build/htb_top/results/asap7/htb_top/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLL, transparent while the clock is low) where a top scan chain passes from one clock subtree to another, inserted by the clock stage once each register hangs on its tap, gate or gate clone"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite HTRANS bit 0 tells SEQ from NONSEQ; the slave takes every transfer on its own, so HTRANS[1] alone (NONSEQ or SEQ against IDLE or BUSY) decides whether a transfer is accepted"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "each reset pin asserts at once and releases through its own two-flop reset synchronizer in its clock (Resets in the plan)"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_hclk.req", "u_bridge_hclk.req_tag", "u_bridge_clk.ack", "u_bridge_clk.ack_tag", "u_bridge_clk.busy", "u_reset_tree.eng_rst_n"]
reason = "the bridge's request and acknowledge with their tags, its busy flag and the engine reset status, each a level that changes once per transfer or reset, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_hclk.hold_write", "u_bridge_hclk.hold_addr", "u_bridge_hclk.hold_wdata"]
reason = "held stable in hclk from before the request changes until the acknowledge returns; the clk side takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_clk.rsp_rdata", "u_bridge_clk.rsp_error"]
reason = "held stable in clk from before the acknowledge changes until the next request; the hclk side takes them on its synchronized acknowledge (bridge_done)"

[[mode]]
name = "func"
sdc = ["constraints/htb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htb_top_shift.sdc"]

# Port budgets beyond the specification's limits: the scan ports in func, every port in shift,
# and the drivers and loads that the SDCs of both modes set on all ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "htb_port"
lef = "build/htb_port/views/htb_port.lef"
gds = "build/htb_port/views/htb_port.gds"
lib = { slow = "build/htb_port/views/htb_port_slow.lib", fast = "build/htb_port/views/htb_port_fast.lib", typical = "build/htb_port/views/htb_port_typical.lib" }

# M8 and M9 carry the grid alone
[routing]
top_supply_layer = "M9"

# bumps of 50 um pitch over the M9 straps, written by make top-bumps
[power]
# VDD: 45 bumps
sources.VDD = [
  ["M9", 49.540, 14.175], ["M9", 49.540, 18.175], ["M9", 49.540, 22.175], ["M9", 49.540, 26.175], ["M9", 49.540, 30.175], ["M9", 44.540, 14.175], ["M9", 44.540, 18.175], ["M9", 44.540, 22.175], ["M9", 44.540, 26.175], ["M9", 44.540, 30.175], ["M9", 39.540, 14.175], ["M9", 39.540, 18.175], ["M9", 39.540, 22.175], ["M9", 39.540, 26.175], ["M9", 39.540, 30.175],
  ["M9", 49.540, 64.175], ["M9", 49.540, 68.175], ["M9", 49.540, 72.175], ["M9", 49.540, 76.175], ["M9", 49.540, 80.175], ["M9", 44.540, 64.175], ["M9", 44.540, 68.175], ["M9", 44.540, 72.175], ["M9", 44.540, 76.175], ["M9", 44.540, 80.175], ["M9", 39.540, 64.175], ["M9", 39.540, 68.175], ["M9", 39.540, 72.175], ["M9", 39.540, 76.175], ["M9", 39.540, 80.175],
  ["M9", 49.540, 114.175], ["M9", 49.540, 118.175], ["M9", 49.540, 122.175], ["M9", 49.540, 126.175], ["M9", 49.540, 130.175], ["M9", 44.540, 114.175], ["M9", 44.540, 118.175], ["M9", 44.540, 122.175], ["M9", 44.540, 126.175], ["M9", 44.540, 130.175], ["M9", 39.540, 114.175], ["M9", 39.540, 118.175], ["M9", 39.540, 122.175], ["M9", 39.540, 126.175], ["M9", 39.540, 130.175],
  ["M9", 49.540, 164.175], ["M9", 49.540, 168.175], ["M9", 49.540, 172.175], ["M9", 49.540, 176.175], ["M9", 49.540, 180.175], ["M9", 44.540, 164.175], ["M9", 44.540, 168.175], ["M9", 44.540, 172.175], ["M9", 44.540, 176.175], ["M9", 44.540, 180.175], ["M9", 39.540, 164.175], ["M9", 39.540, 168.175], ["M9", 39.540, 172.175], ["M9", 39.540, 176.175], ["M9", 39.540, 180.175],
  ["M9", 49.540, 214.175], ["M9", 49.540, 218.175], ["M9", 49.540, 222.175], ["M9", 49.540, 226.175], ["M9", 49.540, 230.175], ["M9", 44.540, 214.175], ["M9", 44.540, 218.175], ["M9", 44.540, 222.175], ["M9", 44.540, 226.175], ["M9", 44.540, 230.175], ["M9", 39.540, 214.175], ["M9", 39.540, 218.175], ["M9", 39.540, 222.175], ["M9", 39.540, 226.175], ["M9", 39.540, 230.175],
  ["M9", 99.540, 14.175], ["M9", 99.540, 18.175], ["M9", 99.540, 22.175], ["M9", 99.540, 26.175], ["M9", 99.540, 30.175], ["M9", 94.540, 14.175], ["M9", 94.540, 18.175], ["M9", 94.540, 22.175], ["M9", 94.540, 26.175], ["M9", 94.540, 30.175], ["M9", 89.540, 14.175], ["M9", 89.540, 18.175], ["M9", 89.540, 22.175], ["M9", 89.540, 26.175], ["M9", 89.540, 30.175],
  ["M9", 99.540, 64.175], ["M9", 99.540, 68.175], ["M9", 99.540, 72.175], ["M9", 99.540, 76.175], ["M9", 99.540, 80.175], ["M9", 94.540, 64.175], ["M9", 94.540, 68.175], ["M9", 94.540, 72.175], ["M9", 94.540, 76.175], ["M9", 94.540, 80.175], ["M9", 89.540, 64.175], ["M9", 89.540, 68.175], ["M9", 89.540, 72.175], ["M9", 89.540, 76.175], ["M9", 89.540, 80.175],
  ["M9", 99.540, 114.175], ["M9", 99.540, 118.175], ["M9", 99.540, 122.175], ["M9", 99.540, 126.175], ["M9", 99.540, 130.175], ["M9", 94.540, 114.175], ["M9", 94.540, 118.175], ["M9", 94.540, 122.175], ["M9", 94.540, 126.175], ["M9", 94.540, 130.175], ["M9", 89.540, 114.175], ["M9", 89.540, 118.175], ["M9", 89.540, 122.175], ["M9", 89.540, 126.175], ["M9", 89.540, 130.175],
  ["M9", 99.540, 164.175], ["M9", 99.540, 168.175], ["M9", 99.540, 172.175], ["M9", 99.540, 176.175], ["M9", 99.540, 180.175], ["M9", 94.540, 164.175], ["M9", 94.540, 168.175], ["M9", 94.540, 172.175], ["M9", 94.540, 176.175], ["M9", 94.540, 180.175], ["M9", 89.540, 164.175], ["M9", 89.540, 168.175], ["M9", 89.540, 172.175], ["M9", 89.540, 176.175], ["M9", 89.540, 180.175],
  ["M9", 99.540, 214.175], ["M9", 99.540, 218.175], ["M9", 99.540, 222.175], ["M9", 99.540, 226.175], ["M9", 99.540, 230.175], ["M9", 94.540, 214.175], ["M9", 94.540, 218.175], ["M9", 94.540, 222.175], ["M9", 94.540, 226.175], ["M9", 94.540, 230.175], ["M9", 89.540, 214.175], ["M9", 89.540, 218.175], ["M9", 89.540, 222.175], ["M9", 89.540, 226.175], ["M9", 89.540, 230.175],
  ["M9", 149.540, 14.175], ["M9", 149.540, 18.175], ["M9", 149.540, 22.175], ["M9", 149.540, 26.175], ["M9", 149.540, 30.175], ["M9", 144.540, 14.175], ["M9", 144.540, 18.175], ["M9", 144.540, 22.175], ["M9", 144.540, 26.175], ["M9", 144.540, 30.175], ["M9", 139.540, 14.175], ["M9", 139.540, 18.175], ["M9", 139.540, 22.175], ["M9", 139.540, 26.175], ["M9", 139.540, 30.175],
  ["M9", 149.540, 64.175], ["M9", 149.540, 68.175], ["M9", 149.540, 72.175], ["M9", 149.540, 76.175], ["M9", 149.540, 80.175], ["M9", 144.540, 64.175], ["M9", 144.540, 68.175], ["M9", 144.540, 72.175], ["M9", 144.540, 76.175], ["M9", 144.540, 80.175], ["M9", 139.540, 64.175], ["M9", 139.540, 68.175], ["M9", 139.540, 72.175], ["M9", 139.540, 76.175], ["M9", 139.540, 80.175],
  ["M9", 149.540, 114.175], ["M9", 149.540, 118.175], ["M9", 149.540, 122.175], ["M9", 149.540, 126.175], ["M9", 149.540, 130.175], ["M9", 144.540, 114.175], ["M9", 144.540, 118.175], ["M9", 144.540, 122.175], ["M9", 144.540, 126.175], ["M9", 144.540, 130.175], ["M9", 139.540, 114.175], ["M9", 139.540, 118.175], ["M9", 139.540, 122.175], ["M9", 139.540, 126.175], ["M9", 139.540, 130.175],
  ["M9", 149.540, 164.175], ["M9", 149.540, 168.175], ["M9", 149.540, 172.175], ["M9", 149.540, 176.175], ["M9", 149.540, 180.175], ["M9", 144.540, 164.175], ["M9", 144.540, 168.175], ["M9", 144.540, 172.175], ["M9", 144.540, 176.175], ["M9", 144.540, 180.175], ["M9", 139.540, 164.175], ["M9", 139.540, 168.175], ["M9", 139.540, 172.175], ["M9", 139.540, 176.175], ["M9", 139.540, 180.175],
  ["M9", 149.540, 214.175], ["M9", 149.540, 218.175], ["M9", 149.540, 222.175], ["M9", 149.540, 226.175], ["M9", 149.540, 230.175], ["M9", 144.540, 214.175], ["M9", 144.540, 218.175], ["M9", 144.540, 222.175], ["M9", 144.540, 226.175], ["M9", 144.540, 230.175], ["M9", 139.540, 214.175], ["M9", 139.540, 218.175], ["M9", 139.540, 222.175], ["M9", 139.540, 226.175], ["M9", 139.540, 230.175],
  ["M9", 199.540, 14.175], ["M9", 199.540, 18.175], ["M9", 199.540, 22.175], ["M9", 199.540, 26.175], ["M9", 199.540, 30.175], ["M9", 194.540, 14.175], ["M9", 194.540, 18.175], ["M9", 194.540, 22.175], ["M9", 194.540, 26.175], ["M9", 194.540, 30.175], ["M9", 189.540, 14.175], ["M9", 189.540, 18.175], ["M9", 189.540, 22.175], ["M9", 189.540, 26.175], ["M9", 189.540, 30.175],
  ["M9", 199.540, 64.175], ["M9", 199.540, 68.175], ["M9", 199.540, 72.175], ["M9", 199.540, 76.175], ["M9", 199.540, 80.175], ["M9", 194.540, 64.175], ["M9", 194.540, 68.175], ["M9", 194.540, 72.175], ["M9", 194.540, 76.175], ["M9", 194.540, 80.175], ["M9", 189.540, 64.175], ["M9", 189.540, 68.175], ["M9", 189.540, 72.175], ["M9", 189.540, 76.175], ["M9", 189.540, 80.175],
  ["M9", 199.540, 114.175], ["M9", 199.540, 118.175], ["M9", 199.540, 122.175], ["M9", 199.540, 126.175], ["M9", 199.540, 130.175], ["M9", 194.540, 114.175], ["M9", 194.540, 118.175], ["M9", 194.540, 122.175], ["M9", 194.540, 126.175], ["M9", 194.540, 130.175], ["M9", 189.540, 114.175], ["M9", 189.540, 118.175], ["M9", 189.540, 122.175], ["M9", 189.540, 126.175], ["M9", 189.540, 130.175],
  ["M9", 199.540, 164.175], ["M9", 199.540, 168.175], ["M9", 199.540, 172.175], ["M9", 199.540, 176.175], ["M9", 199.540, 180.175], ["M9", 194.540, 164.175], ["M9", 194.540, 168.175], ["M9", 194.540, 172.175], ["M9", 194.540, 176.175], ["M9", 194.540, 180.175], ["M9", 189.540, 164.175], ["M9", 189.540, 168.175], ["M9", 189.540, 172.175], ["M9", 189.540, 176.175], ["M9", 189.540, 180.175],
  ["M9", 199.540, 214.175], ["M9", 199.540, 218.175], ["M9", 199.540, 222.175], ["M9", 199.540, 226.175], ["M9", 199.540, 230.175], ["M9", 194.540, 214.175], ["M9", 194.540, 218.175], ["M9", 194.540, 222.175], ["M9", 194.540, 226.175], ["M9", 194.540, 230.175], ["M9", 189.540, 214.175], ["M9", 189.540, 218.175], ["M9", 189.540, 222.175], ["M9", 189.540, 226.175], ["M9", 189.540, 230.175],
  ["M9", 249.540, 14.175], ["M9", 249.540, 18.175], ["M9", 249.540, 22.175], ["M9", 249.540, 26.175], ["M9", 249.540, 30.175], ["M9", 244.540, 14.175], ["M9", 244.540, 18.175], ["M9", 244.540, 22.175], ["M9", 244.540, 26.175], ["M9", 244.540, 30.175], ["M9", 239.540, 14.175], ["M9", 239.540, 18.175], ["M9", 239.540, 22.175], ["M9", 239.540, 26.175], ["M9", 239.540, 30.175],
  ["M9", 249.540, 64.175], ["M9", 249.540, 68.175], ["M9", 249.540, 72.175], ["M9", 249.540, 76.175], ["M9", 249.540, 80.175], ["M9", 244.540, 64.175], ["M9", 244.540, 68.175], ["M9", 244.540, 72.175], ["M9", 244.540, 76.175], ["M9", 244.540, 80.175], ["M9", 239.540, 64.175], ["M9", 239.540, 68.175], ["M9", 239.540, 72.175], ["M9", 239.540, 76.175], ["M9", 239.540, 80.175],
  ["M9", 249.540, 114.175], ["M9", 249.540, 118.175], ["M9", 249.540, 122.175], ["M9", 249.540, 126.175], ["M9", 249.540, 130.175], ["M9", 244.540, 114.175], ["M9", 244.540, 118.175], ["M9", 244.540, 122.175], ["M9", 244.540, 126.175], ["M9", 244.540, 130.175], ["M9", 239.540, 114.175], ["M9", 239.540, 118.175], ["M9", 239.540, 122.175], ["M9", 239.540, 126.175], ["M9", 239.540, 130.175],
  ["M9", 249.540, 164.175], ["M9", 249.540, 168.175], ["M9", 249.540, 172.175], ["M9", 249.540, 176.175], ["M9", 249.540, 180.175], ["M9", 244.540, 164.175], ["M9", 244.540, 168.175], ["M9", 244.540, 172.175], ["M9", 244.540, 176.175], ["M9", 244.540, 180.175], ["M9", 239.540, 164.175], ["M9", 239.540, 168.175], ["M9", 239.540, 172.175], ["M9", 239.540, 176.175], ["M9", 239.540, 180.175],
  ["M9", 249.540, 214.175], ["M9", 249.540, 218.175], ["M9", 249.540, 222.175], ["M9", 249.540, 226.175], ["M9", 249.540, 230.175], ["M9", 244.540, 214.175], ["M9", 244.540, 218.175], ["M9", 244.540, 222.175], ["M9", 244.540, 226.175], ["M9", 244.540, 230.175], ["M9", 239.540, 214.175], ["M9", 239.540, 218.175], ["M9", 239.540, 222.175], ["M9", 239.540, 226.175], ["M9", 239.540, 230.175],
  ["M9", 299.540, 14.175], ["M9", 299.540, 18.175], ["M9", 299.540, 22.175], ["M9", 299.540, 26.175], ["M9", 299.540, 30.175], ["M9", 294.540, 14.175], ["M9", 294.540, 18.175], ["M9", 294.540, 22.175], ["M9", 294.540, 26.175], ["M9", 294.540, 30.175], ["M9", 289.540, 14.175], ["M9", 289.540, 18.175], ["M9", 289.540, 22.175], ["M9", 289.540, 26.175], ["M9", 289.540, 30.175],
  ["M9", 299.540, 64.175], ["M9", 299.540, 68.175], ["M9", 299.540, 72.175], ["M9", 299.540, 76.175], ["M9", 299.540, 80.175], ["M9", 294.540, 64.175], ["M9", 294.540, 68.175], ["M9", 294.540, 72.175], ["M9", 294.540, 76.175], ["M9", 294.540, 80.175], ["M9", 289.540, 64.175], ["M9", 289.540, 68.175], ["M9", 289.540, 72.175], ["M9", 289.540, 76.175], ["M9", 289.540, 80.175],
  ["M9", 299.540, 114.175], ["M9", 299.540, 118.175], ["M9", 299.540, 122.175], ["M9", 299.540, 126.175], ["M9", 299.540, 130.175], ["M9", 294.540, 114.175], ["M9", 294.540, 118.175], ["M9", 294.540, 122.175], ["M9", 294.540, 126.175], ["M9", 294.540, 130.175], ["M9", 289.540, 114.175], ["M9", 289.540, 118.175], ["M9", 289.540, 122.175], ["M9", 289.540, 126.175], ["M9", 289.540, 130.175],
  ["M9", 299.540, 164.175], ["M9", 299.540, 168.175], ["M9", 299.540, 172.175], ["M9", 299.540, 176.175], ["M9", 299.540, 180.175], ["M9", 294.540, 164.175], ["M9", 294.540, 168.175], ["M9", 294.540, 172.175], ["M9", 294.540, 176.175], ["M9", 294.540, 180.175], ["M9", 289.540, 164.175], ["M9", 289.540, 168.175], ["M9", 289.540, 172.175], ["M9", 289.540, 176.175], ["M9", 289.540, 180.175],
  ["M9", 299.540, 214.175], ["M9", 299.540, 218.175], ["M9", 299.540, 222.175], ["M9", 299.540, 226.175], ["M9", 299.540, 230.175], ["M9", 294.540, 214.175], ["M9", 294.540, 218.175], ["M9", 294.540, 222.175], ["M9", 294.540, 226.175], ["M9", 294.540, 230.175], ["M9", 289.540, 214.175], ["M9", 289.540, 218.175], ["M9", 289.540, 222.175], ["M9", 289.540, 226.175], ["M9", 289.540, 230.175],
  ["M9", 349.540, 14.175], ["M9", 349.540, 18.175], ["M9", 349.540, 22.175], ["M9", 349.540, 26.175], ["M9", 349.540, 30.175], ["M9", 344.540, 14.175], ["M9", 344.540, 18.175], ["M9", 344.540, 22.175], ["M9", 344.540, 26.175], ["M9", 344.540, 30.175], ["M9", 339.540, 14.175], ["M9", 339.540, 18.175], ["M9", 339.540, 22.175], ["M9", 339.540, 26.175], ["M9", 339.540, 30.175],
  ["M9", 349.540, 64.175], ["M9", 349.540, 68.175], ["M9", 349.540, 72.175], ["M9", 349.540, 76.175], ["M9", 349.540, 80.175], ["M9", 344.540, 64.175], ["M9", 344.540, 68.175], ["M9", 344.540, 72.175], ["M9", 344.540, 76.175], ["M9", 344.540, 80.175], ["M9", 339.540, 64.175], ["M9", 339.540, 68.175], ["M9", 339.540, 72.175], ["M9", 339.540, 76.175], ["M9", 339.540, 80.175],
  ["M9", 349.540, 114.175], ["M9", 349.540, 118.175], ["M9", 349.540, 122.175], ["M9", 349.540, 126.175], ["M9", 349.540, 130.175], ["M9", 344.540, 114.175], ["M9", 344.540, 118.175], ["M9", 344.540, 122.175], ["M9", 344.540, 126.175], ["M9", 344.540, 130.175], ["M9", 339.540, 114.175], ["M9", 339.540, 118.175], ["M9", 339.540, 122.175], ["M9", 339.540, 126.175], ["M9", 339.540, 130.175],
  ["M9", 349.540, 164.175], ["M9", 349.540, 168.175], ["M9", 349.540, 172.175], ["M9", 349.540, 176.175], ["M9", 349.540, 180.175], ["M9", 344.540, 164.175], ["M9", 344.540, 168.175], ["M9", 344.540, 172.175], ["M9", 344.540, 176.175], ["M9", 344.540, 180.175], ["M9", 339.540, 164.175], ["M9", 339.540, 168.175], ["M9", 339.540, 172.175], ["M9", 339.540, 176.175], ["M9", 339.540, 180.175],
  ["M9", 349.540, 214.175], ["M9", 349.540, 218.175], ["M9", 349.540, 222.175], ["M9", 349.540, 226.175], ["M9", 349.540, 230.175], ["M9", 344.540, 214.175], ["M9", 344.540, 218.175], ["M9", 344.540, 222.175], ["M9", 344.540, 226.175], ["M9", 344.540, 230.175], ["M9", 339.540, 214.175], ["M9", 339.540, 218.175], ["M9", 339.540, 222.175], ["M9", 339.540, 226.175], ["M9", 339.540, 230.175],
  ["M9", 399.540, 14.175], ["M9", 399.540, 18.175], ["M9", 399.540, 22.175], ["M9", 399.540, 26.175], ["M9", 399.540, 30.175], ["M9", 394.540, 14.175], ["M9", 394.540, 18.175], ["M9", 394.540, 22.175], ["M9", 394.540, 26.175], ["M9", 394.540, 30.175], ["M9", 389.540, 14.175], ["M9", 389.540, 18.175], ["M9", 389.540, 22.175], ["M9", 389.540, 26.175], ["M9", 389.540, 30.175],
  ["M9", 399.540, 64.175], ["M9", 399.540, 68.175], ["M9", 399.540, 72.175], ["M9", 399.540, 76.175], ["M9", 399.540, 80.175], ["M9", 394.540, 64.175], ["M9", 394.540, 68.175], ["M9", 394.540, 72.175], ["M9", 394.540, 76.175], ["M9", 394.540, 80.175], ["M9", 389.540, 64.175], ["M9", 389.540, 68.175], ["M9", 389.540, 72.175], ["M9", 389.540, 76.175], ["M9", 389.540, 80.175],
  ["M9", 399.540, 114.175], ["M9", 399.540, 118.175], ["M9", 399.540, 122.175], ["M9", 399.540, 126.175], ["M9", 399.540, 130.175], ["M9", 394.540, 114.175], ["M9", 394.540, 118.175], ["M9", 394.540, 122.175], ["M9", 394.540, 126.175], ["M9", 394.540, 130.175], ["M9", 389.540, 114.175], ["M9", 389.540, 118.175], ["M9", 389.540, 122.175], ["M9", 389.540, 126.175], ["M9", 389.540, 130.175],
  ["M9", 399.540, 164.175], ["M9", 399.540, 168.175], ["M9", 399.540, 172.175], ["M9", 399.540, 176.175], ["M9", 399.540, 180.175], ["M9", 394.540, 164.175], ["M9", 394.540, 168.175], ["M9", 394.540, 172.175], ["M9", 394.540, 176.175], ["M9", 394.540, 180.175], ["M9", 389.540, 164.175], ["M9", 389.540, 168.175], ["M9", 389.540, 172.175], ["M9", 389.540, 176.175], ["M9", 389.540, 180.175],
  ["M9", 399.540, 214.175], ["M9", 399.540, 218.175], ["M9", 399.540, 222.175], ["M9", 399.540, 226.175], ["M9", 399.540, 230.175], ["M9", 394.540, 214.175], ["M9", 394.540, 218.175], ["M9", 394.540, 222.175], ["M9", 394.540, 226.175], ["M9", 394.540, 230.175], ["M9", 389.540, 214.175], ["M9", 389.540, 218.175], ["M9", 389.540, 222.175], ["M9", 389.540, 226.175], ["M9", 389.540, 230.175],
  ["M9", 449.540, 14.175], ["M9", 449.540, 18.175], ["M9", 449.540, 22.175], ["M9", 449.540, 26.175], ["M9", 449.540, 30.175], ["M9", 444.540, 14.175], ["M9", 444.540, 18.175], ["M9", 444.540, 22.175], ["M9", 444.540, 26.175], ["M9", 444.540, 30.175], ["M9", 439.540, 14.175], ["M9", 439.540, 18.175], ["M9", 439.540, 22.175], ["M9", 439.540, 26.175], ["M9", 439.540, 30.175],
  ["M9", 449.540, 64.175], ["M9", 449.540, 68.175], ["M9", 449.540, 72.175], ["M9", 449.540, 76.175], ["M9", 449.540, 80.175], ["M9", 444.540, 64.175], ["M9", 444.540, 68.175], ["M9", 444.540, 72.175], ["M9", 444.540, 76.175], ["M9", 444.540, 80.175], ["M9", 439.540, 64.175], ["M9", 439.540, 68.175], ["M9", 439.540, 72.175], ["M9", 439.540, 76.175], ["M9", 439.540, 80.175],
  ["M9", 449.540, 114.175], ["M9", 449.540, 118.175], ["M9", 449.540, 122.175], ["M9", 449.540, 126.175], ["M9", 449.540, 130.175], ["M9", 444.540, 114.175], ["M9", 444.540, 118.175], ["M9", 444.540, 122.175], ["M9", 444.540, 126.175], ["M9", 444.540, 130.175], ["M9", 439.540, 114.175], ["M9", 439.540, 118.175], ["M9", 439.540, 122.175], ["M9", 439.540, 126.175], ["M9", 439.540, 130.175],
  ["M9", 449.540, 164.175], ["M9", 449.540, 168.175], ["M9", 449.540, 172.175], ["M9", 449.540, 176.175], ["M9", 449.540, 180.175], ["M9", 444.540, 164.175], ["M9", 444.540, 168.175], ["M9", 444.540, 172.175], ["M9", 444.540, 176.175], ["M9", 444.540, 180.175], ["M9", 439.540, 164.175], ["M9", 439.540, 168.175], ["M9", 439.540, 172.175], ["M9", 439.540, 176.175], ["M9", 439.540, 180.175],
  ["M9", 449.540, 214.175], ["M9", 449.540, 218.175], ["M9", 449.540, 222.175], ["M9", 449.540, 226.175], ["M9", 449.540, 230.175], ["M9", 444.540, 214.175], ["M9", 444.540, 218.175], ["M9", 444.540, 222.175], ["M9", 444.540, 226.175], ["M9", 444.540, 230.175], ["M9", 439.540, 214.175], ["M9", 439.540, 218.175], ["M9", 439.540, 222.175], ["M9", 439.540, 226.175], ["M9", 439.540, 230.175],
]
# VSS: 40 bumps
sources.VSS = [
  ["M9", 27.040, 39.175], ["M9", 27.040, 43.175], ["M9", 27.040, 47.175], ["M9", 27.040, 51.175], ["M9", 27.040, 55.175], ["M9", 22.040, 39.175], ["M9", 22.040, 43.175], ["M9", 22.040, 47.175], ["M9", 22.040, 51.175], ["M9", 22.040, 55.175], ["M9", 17.040, 39.175], ["M9", 17.040, 43.175], ["M9", 17.040, 47.175], ["M9", 17.040, 51.175], ["M9", 17.040, 55.175], ["M9", 12.040, 39.175], ["M9", 12.040, 43.175], ["M9", 12.040, 47.175], ["M9", 12.040, 51.175], ["M9", 12.040, 55.175],
  ["M9", 27.040, 89.175], ["M9", 27.040, 93.175], ["M9", 27.040, 97.175], ["M9", 27.040, 101.175], ["M9", 27.040, 105.175], ["M9", 22.040, 89.175], ["M9", 22.040, 93.175], ["M9", 22.040, 97.175], ["M9", 22.040, 101.175], ["M9", 22.040, 105.175], ["M9", 17.040, 89.175], ["M9", 17.040, 93.175], ["M9", 17.040, 97.175], ["M9", 17.040, 101.175], ["M9", 17.040, 105.175], ["M9", 12.040, 89.175], ["M9", 12.040, 93.175], ["M9", 12.040, 97.175], ["M9", 12.040, 101.175], ["M9", 12.040, 105.175],
  ["M9", 27.040, 139.175], ["M9", 27.040, 143.175], ["M9", 27.040, 147.175], ["M9", 27.040, 151.175], ["M9", 27.040, 155.175], ["M9", 22.040, 139.175], ["M9", 22.040, 143.175], ["M9", 22.040, 147.175], ["M9", 22.040, 151.175], ["M9", 22.040, 155.175], ["M9", 17.040, 139.175], ["M9", 17.040, 143.175], ["M9", 17.040, 147.175], ["M9", 17.040, 151.175], ["M9", 17.040, 155.175], ["M9", 12.040, 139.175], ["M9", 12.040, 143.175], ["M9", 12.040, 147.175], ["M9", 12.040, 151.175], ["M9", 12.040, 155.175],
  ["M9", 27.040, 189.175], ["M9", 27.040, 193.175], ["M9", 27.040, 197.175], ["M9", 27.040, 201.175], ["M9", 27.040, 205.175], ["M9", 22.040, 189.175], ["M9", 22.040, 193.175], ["M9", 22.040, 197.175], ["M9", 22.040, 201.175], ["M9", 22.040, 205.175], ["M9", 17.040, 189.175], ["M9", 17.040, 193.175], ["M9", 17.040, 197.175], ["M9", 17.040, 201.175], ["M9", 17.040, 205.175], ["M9", 12.040, 189.175], ["M9", 12.040, 193.175], ["M9", 12.040, 197.175], ["M9", 12.040, 201.175], ["M9", 12.040, 205.175],
  ["M9", 77.040, 39.175], ["M9", 77.040, 43.175], ["M9", 77.040, 47.175], ["M9", 77.040, 51.175], ["M9", 77.040, 55.175], ["M9", 72.040, 39.175], ["M9", 72.040, 43.175], ["M9", 72.040, 47.175], ["M9", 72.040, 51.175], ["M9", 72.040, 55.175], ["M9", 67.040, 39.175], ["M9", 67.040, 43.175], ["M9", 67.040, 47.175], ["M9", 67.040, 51.175], ["M9", 67.040, 55.175], ["M9", 62.040, 39.175], ["M9", 62.040, 43.175], ["M9", 62.040, 47.175], ["M9", 62.040, 51.175], ["M9", 62.040, 55.175],
  ["M9", 77.040, 89.175], ["M9", 77.040, 93.175], ["M9", 77.040, 97.175], ["M9", 77.040, 101.175], ["M9", 77.040, 105.175], ["M9", 72.040, 89.175], ["M9", 72.040, 93.175], ["M9", 72.040, 97.175], ["M9", 72.040, 101.175], ["M9", 72.040, 105.175], ["M9", 67.040, 89.175], ["M9", 67.040, 93.175], ["M9", 67.040, 97.175], ["M9", 67.040, 101.175], ["M9", 67.040, 105.175], ["M9", 62.040, 89.175], ["M9", 62.040, 93.175], ["M9", 62.040, 97.175], ["M9", 62.040, 101.175], ["M9", 62.040, 105.175],
  ["M9", 77.040, 139.175], ["M9", 77.040, 143.175], ["M9", 77.040, 147.175], ["M9", 77.040, 151.175], ["M9", 77.040, 155.175], ["M9", 72.040, 139.175], ["M9", 72.040, 143.175], ["M9", 72.040, 147.175], ["M9", 72.040, 151.175], ["M9", 72.040, 155.175], ["M9", 67.040, 139.175], ["M9", 67.040, 143.175], ["M9", 67.040, 147.175], ["M9", 67.040, 151.175], ["M9", 67.040, 155.175], ["M9", 62.040, 139.175], ["M9", 62.040, 143.175], ["M9", 62.040, 147.175], ["M9", 62.040, 151.175], ["M9", 62.040, 155.175],
  ["M9", 77.040, 189.175], ["M9", 77.040, 193.175], ["M9", 77.040, 197.175], ["M9", 77.040, 201.175], ["M9", 77.040, 205.175], ["M9", 72.040, 189.175], ["M9", 72.040, 193.175], ["M9", 72.040, 197.175], ["M9", 72.040, 201.175], ["M9", 72.040, 205.175], ["M9", 67.040, 189.175], ["M9", 67.040, 193.175], ["M9", 67.040, 197.175], ["M9", 67.040, 201.175], ["M9", 67.040, 205.175], ["M9", 62.040, 189.175], ["M9", 62.040, 193.175], ["M9", 62.040, 197.175], ["M9", 62.040, 201.175], ["M9", 62.040, 205.175],
  ["M9", 127.040, 39.175], ["M9", 127.040, 43.175], ["M9", 127.040, 47.175], ["M9", 127.040, 51.175], ["M9", 127.040, 55.175], ["M9", 122.040, 39.175], ["M9", 122.040, 43.175], ["M9", 122.040, 47.175], ["M9", 122.040, 51.175], ["M9", 122.040, 55.175], ["M9", 117.040, 39.175], ["M9", 117.040, 43.175], ["M9", 117.040, 47.175], ["M9", 117.040, 51.175], ["M9", 117.040, 55.175], ["M9", 112.040, 39.175], ["M9", 112.040, 43.175], ["M9", 112.040, 47.175], ["M9", 112.040, 51.175], ["M9", 112.040, 55.175],
  ["M9", 127.040, 89.175], ["M9", 127.040, 93.175], ["M9", 127.040, 97.175], ["M9", 127.040, 101.175], ["M9", 127.040, 105.175], ["M9", 122.040, 89.175], ["M9", 122.040, 93.175], ["M9", 122.040, 97.175], ["M9", 122.040, 101.175], ["M9", 122.040, 105.175], ["M9", 117.040, 89.175], ["M9", 117.040, 93.175], ["M9", 117.040, 97.175], ["M9", 117.040, 101.175], ["M9", 117.040, 105.175], ["M9", 112.040, 89.175], ["M9", 112.040, 93.175], ["M9", 112.040, 97.175], ["M9", 112.040, 101.175], ["M9", 112.040, 105.175],
  ["M9", 127.040, 139.175], ["M9", 127.040, 143.175], ["M9", 127.040, 147.175], ["M9", 127.040, 151.175], ["M9", 127.040, 155.175], ["M9", 122.040, 139.175], ["M9", 122.040, 143.175], ["M9", 122.040, 147.175], ["M9", 122.040, 151.175], ["M9", 122.040, 155.175], ["M9", 117.040, 139.175], ["M9", 117.040, 143.175], ["M9", 117.040, 147.175], ["M9", 117.040, 151.175], ["M9", 117.040, 155.175], ["M9", 112.040, 139.175], ["M9", 112.040, 143.175], ["M9", 112.040, 147.175], ["M9", 112.040, 151.175], ["M9", 112.040, 155.175],
  ["M9", 127.040, 189.175], ["M9", 127.040, 193.175], ["M9", 127.040, 197.175], ["M9", 127.040, 201.175], ["M9", 127.040, 205.175], ["M9", 122.040, 189.175], ["M9", 122.040, 193.175], ["M9", 122.040, 197.175], ["M9", 122.040, 201.175], ["M9", 122.040, 205.175], ["M9", 117.040, 189.175], ["M9", 117.040, 193.175], ["M9", 117.040, 197.175], ["M9", 117.040, 201.175], ["M9", 117.040, 205.175], ["M9", 112.040, 189.175], ["M9", 112.040, 193.175], ["M9", 112.040, 197.175], ["M9", 112.040, 201.175], ["M9", 112.040, 205.175],
  ["M9", 177.040, 39.175], ["M9", 177.040, 43.175], ["M9", 177.040, 47.175], ["M9", 177.040, 51.175], ["M9", 177.040, 55.175], ["M9", 172.040, 39.175], ["M9", 172.040, 43.175], ["M9", 172.040, 47.175], ["M9", 172.040, 51.175], ["M9", 172.040, 55.175], ["M9", 167.040, 39.175], ["M9", 167.040, 43.175], ["M9", 167.040, 47.175], ["M9", 167.040, 51.175], ["M9", 167.040, 55.175], ["M9", 162.040, 39.175], ["M9", 162.040, 43.175], ["M9", 162.040, 47.175], ["M9", 162.040, 51.175], ["M9", 162.040, 55.175],
  ["M9", 177.040, 89.175], ["M9", 177.040, 93.175], ["M9", 177.040, 97.175], ["M9", 177.040, 101.175], ["M9", 177.040, 105.175], ["M9", 172.040, 89.175], ["M9", 172.040, 93.175], ["M9", 172.040, 97.175], ["M9", 172.040, 101.175], ["M9", 172.040, 105.175], ["M9", 167.040, 89.175], ["M9", 167.040, 93.175], ["M9", 167.040, 97.175], ["M9", 167.040, 101.175], ["M9", 167.040, 105.175], ["M9", 162.040, 89.175], ["M9", 162.040, 93.175], ["M9", 162.040, 97.175], ["M9", 162.040, 101.175], ["M9", 162.040, 105.175],
  ["M9", 177.040, 139.175], ["M9", 177.040, 143.175], ["M9", 177.040, 147.175], ["M9", 177.040, 151.175], ["M9", 177.040, 155.175], ["M9", 172.040, 139.175], ["M9", 172.040, 143.175], ["M9", 172.040, 147.175], ["M9", 172.040, 151.175], ["M9", 172.040, 155.175], ["M9", 167.040, 139.175], ["M9", 167.040, 143.175], ["M9", 167.040, 147.175], ["M9", 167.040, 151.175], ["M9", 167.040, 155.175], ["M9", 162.040, 139.175], ["M9", 162.040, 143.175], ["M9", 162.040, 147.175], ["M9", 162.040, 151.175], ["M9", 162.040, 155.175],
  ["M9", 177.040, 189.175], ["M9", 177.040, 193.175], ["M9", 177.040, 197.175], ["M9", 177.040, 201.175], ["M9", 177.040, 205.175], ["M9", 172.040, 189.175], ["M9", 172.040, 193.175], ["M9", 172.040, 197.175], ["M9", 172.040, 201.175], ["M9", 172.040, 205.175], ["M9", 167.040, 189.175], ["M9", 167.040, 193.175], ["M9", 167.040, 197.175], ["M9", 167.040, 201.175], ["M9", 167.040, 205.175], ["M9", 162.040, 189.175], ["M9", 162.040, 193.175], ["M9", 162.040, 197.175], ["M9", 162.040, 201.175], ["M9", 162.040, 205.175],
  ["M9", 227.040, 39.175], ["M9", 227.040, 43.175], ["M9", 227.040, 47.175], ["M9", 227.040, 51.175], ["M9", 227.040, 55.175], ["M9", 222.040, 39.175], ["M9", 222.040, 43.175], ["M9", 222.040, 47.175], ["M9", 222.040, 51.175], ["M9", 222.040, 55.175], ["M9", 217.040, 39.175], ["M9", 217.040, 43.175], ["M9", 217.040, 47.175], ["M9", 217.040, 51.175], ["M9", 217.040, 55.175], ["M9", 212.040, 39.175], ["M9", 212.040, 43.175], ["M9", 212.040, 47.175], ["M9", 212.040, 51.175], ["M9", 212.040, 55.175],
  ["M9", 227.040, 89.175], ["M9", 227.040, 93.175], ["M9", 227.040, 97.175], ["M9", 227.040, 101.175], ["M9", 227.040, 105.175], ["M9", 222.040, 89.175], ["M9", 222.040, 93.175], ["M9", 222.040, 97.175], ["M9", 222.040, 101.175], ["M9", 222.040, 105.175], ["M9", 217.040, 89.175], ["M9", 217.040, 93.175], ["M9", 217.040, 97.175], ["M9", 217.040, 101.175], ["M9", 217.040, 105.175], ["M9", 212.040, 89.175], ["M9", 212.040, 93.175], ["M9", 212.040, 97.175], ["M9", 212.040, 101.175], ["M9", 212.040, 105.175],
  ["M9", 227.040, 139.175], ["M9", 227.040, 143.175], ["M9", 227.040, 147.175], ["M9", 227.040, 151.175], ["M9", 227.040, 155.175], ["M9", 222.040, 139.175], ["M9", 222.040, 143.175], ["M9", 222.040, 147.175], ["M9", 222.040, 151.175], ["M9", 222.040, 155.175], ["M9", 217.040, 139.175], ["M9", 217.040, 143.175], ["M9", 217.040, 147.175], ["M9", 217.040, 151.175], ["M9", 217.040, 155.175], ["M9", 212.040, 139.175], ["M9", 212.040, 143.175], ["M9", 212.040, 147.175], ["M9", 212.040, 151.175], ["M9", 212.040, 155.175],
  ["M9", 227.040, 189.175], ["M9", 227.040, 193.175], ["M9", 227.040, 197.175], ["M9", 227.040, 201.175], ["M9", 227.040, 205.175], ["M9", 222.040, 189.175], ["M9", 222.040, 193.175], ["M9", 222.040, 197.175], ["M9", 222.040, 201.175], ["M9", 222.040, 205.175], ["M9", 217.040, 189.175], ["M9", 217.040, 193.175], ["M9", 217.040, 197.175], ["M9", 217.040, 201.175], ["M9", 217.040, 205.175], ["M9", 212.040, 189.175], ["M9", 212.040, 193.175], ["M9", 212.040, 197.175], ["M9", 212.040, 201.175], ["M9", 212.040, 205.175],
  ["M9", 277.040, 39.175], ["M9", 277.040, 43.175], ["M9", 277.040, 47.175], ["M9", 277.040, 51.175], ["M9", 277.040, 55.175], ["M9", 272.040, 39.175], ["M9", 272.040, 43.175], ["M9", 272.040, 47.175], ["M9", 272.040, 51.175], ["M9", 272.040, 55.175], ["M9", 267.040, 39.175], ["M9", 267.040, 43.175], ["M9", 267.040, 47.175], ["M9", 267.040, 51.175], ["M9", 267.040, 55.175], ["M9", 262.040, 39.175], ["M9", 262.040, 43.175], ["M9", 262.040, 47.175], ["M9", 262.040, 51.175], ["M9", 262.040, 55.175],
  ["M9", 277.040, 89.175], ["M9", 277.040, 93.175], ["M9", 277.040, 97.175], ["M9", 277.040, 101.175], ["M9", 277.040, 105.175], ["M9", 272.040, 89.175], ["M9", 272.040, 93.175], ["M9", 272.040, 97.175], ["M9", 272.040, 101.175], ["M9", 272.040, 105.175], ["M9", 267.040, 89.175], ["M9", 267.040, 93.175], ["M9", 267.040, 97.175], ["M9", 267.040, 101.175], ["M9", 267.040, 105.175], ["M9", 262.040, 89.175], ["M9", 262.040, 93.175], ["M9", 262.040, 97.175], ["M9", 262.040, 101.175], ["M9", 262.040, 105.175],
  ["M9", 277.040, 139.175], ["M9", 277.040, 143.175], ["M9", 277.040, 147.175], ["M9", 277.040, 151.175], ["M9", 277.040, 155.175], ["M9", 272.040, 139.175], ["M9", 272.040, 143.175], ["M9", 272.040, 147.175], ["M9", 272.040, 151.175], ["M9", 272.040, 155.175], ["M9", 267.040, 139.175], ["M9", 267.040, 143.175], ["M9", 267.040, 147.175], ["M9", 267.040, 151.175], ["M9", 267.040, 155.175], ["M9", 262.040, 139.175], ["M9", 262.040, 143.175], ["M9", 262.040, 147.175], ["M9", 262.040, 151.175], ["M9", 262.040, 155.175],
  ["M9", 277.040, 189.175], ["M9", 277.040, 193.175], ["M9", 277.040, 197.175], ["M9", 277.040, 201.175], ["M9", 277.040, 205.175], ["M9", 272.040, 189.175], ["M9", 272.040, 193.175], ["M9", 272.040, 197.175], ["M9", 272.040, 201.175], ["M9", 272.040, 205.175], ["M9", 267.040, 189.175], ["M9", 267.040, 193.175], ["M9", 267.040, 197.175], ["M9", 267.040, 201.175], ["M9", 267.040, 205.175], ["M9", 262.040, 189.175], ["M9", 262.040, 193.175], ["M9", 262.040, 197.175], ["M9", 262.040, 201.175], ["M9", 262.040, 205.175],
  ["M9", 327.040, 39.175], ["M9", 327.040, 43.175], ["M9", 327.040, 47.175], ["M9", 327.040, 51.175], ["M9", 327.040, 55.175], ["M9", 322.040, 39.175], ["M9", 322.040, 43.175], ["M9", 322.040, 47.175], ["M9", 322.040, 51.175], ["M9", 322.040, 55.175], ["M9", 317.040, 39.175], ["M9", 317.040, 43.175], ["M9", 317.040, 47.175], ["M9", 317.040, 51.175], ["M9", 317.040, 55.175], ["M9", 312.040, 39.175], ["M9", 312.040, 43.175], ["M9", 312.040, 47.175], ["M9", 312.040, 51.175], ["M9", 312.040, 55.175],
  ["M9", 327.040, 89.175], ["M9", 327.040, 93.175], ["M9", 327.040, 97.175], ["M9", 327.040, 101.175], ["M9", 327.040, 105.175], ["M9", 322.040, 89.175], ["M9", 322.040, 93.175], ["M9", 322.040, 97.175], ["M9", 322.040, 101.175], ["M9", 322.040, 105.175], ["M9", 317.040, 89.175], ["M9", 317.040, 93.175], ["M9", 317.040, 97.175], ["M9", 317.040, 101.175], ["M9", 317.040, 105.175], ["M9", 312.040, 89.175], ["M9", 312.040, 93.175], ["M9", 312.040, 97.175], ["M9", 312.040, 101.175], ["M9", 312.040, 105.175],
  ["M9", 327.040, 139.175], ["M9", 327.040, 143.175], ["M9", 327.040, 147.175], ["M9", 327.040, 151.175], ["M9", 327.040, 155.175], ["M9", 322.040, 139.175], ["M9", 322.040, 143.175], ["M9", 322.040, 147.175], ["M9", 322.040, 151.175], ["M9", 322.040, 155.175], ["M9", 317.040, 139.175], ["M9", 317.040, 143.175], ["M9", 317.040, 147.175], ["M9", 317.040, 151.175], ["M9", 317.040, 155.175], ["M9", 312.040, 139.175], ["M9", 312.040, 143.175], ["M9", 312.040, 147.175], ["M9", 312.040, 151.175], ["M9", 312.040, 155.175],
  ["M9", 327.040, 189.175], ["M9", 327.040, 193.175], ["M9", 327.040, 197.175], ["M9", 327.040, 201.175], ["M9", 327.040, 205.175], ["M9", 322.040, 189.175], ["M9", 322.040, 193.175], ["M9", 322.040, 197.175], ["M9", 322.040, 201.175], ["M9", 322.040, 205.175], ["M9", 317.040, 189.175], ["M9", 317.040, 193.175], ["M9", 317.040, 197.175], ["M9", 317.040, 201.175], ["M9", 317.040, 205.175], ["M9", 312.040, 189.175], ["M9", 312.040, 193.175], ["M9", 312.040, 197.175], ["M9", 312.040, 201.175], ["M9", 312.040, 205.175],
  ["M9", 377.040, 39.175], ["M9", 377.040, 43.175], ["M9", 377.040, 47.175], ["M9", 377.040, 51.175], ["M9", 377.040, 55.175], ["M9", 372.040, 39.175], ["M9", 372.040, 43.175], ["M9", 372.040, 47.175], ["M9", 372.040, 51.175], ["M9", 372.040, 55.175], ["M9", 367.040, 39.175], ["M9", 367.040, 43.175], ["M9", 367.040, 47.175], ["M9", 367.040, 51.175], ["M9", 367.040, 55.175], ["M9", 362.040, 39.175], ["M9", 362.040, 43.175], ["M9", 362.040, 47.175], ["M9", 362.040, 51.175], ["M9", 362.040, 55.175],
  ["M9", 377.040, 89.175], ["M9", 377.040, 93.175], ["M9", 377.040, 97.175], ["M9", 377.040, 101.175], ["M9", 377.040, 105.175], ["M9", 372.040, 89.175], ["M9", 372.040, 93.175], ["M9", 372.040, 97.175], ["M9", 372.040, 101.175], ["M9", 372.040, 105.175], ["M9", 367.040, 89.175], ["M9", 367.040, 93.175], ["M9", 367.040, 97.175], ["M9", 367.040, 101.175], ["M9", 367.040, 105.175], ["M9", 362.040, 89.175], ["M9", 362.040, 93.175], ["M9", 362.040, 97.175], ["M9", 362.040, 101.175], ["M9", 362.040, 105.175],
  ["M9", 377.040, 139.175], ["M9", 377.040, 143.175], ["M9", 377.040, 147.175], ["M9", 377.040, 151.175], ["M9", 377.040, 155.175], ["M9", 372.040, 139.175], ["M9", 372.040, 143.175], ["M9", 372.040, 147.175], ["M9", 372.040, 151.175], ["M9", 372.040, 155.175], ["M9", 367.040, 139.175], ["M9", 367.040, 143.175], ["M9", 367.040, 147.175], ["M9", 367.040, 151.175], ["M9", 367.040, 155.175], ["M9", 362.040, 139.175], ["M9", 362.040, 143.175], ["M9", 362.040, 147.175], ["M9", 362.040, 151.175], ["M9", 362.040, 155.175],
  ["M9", 377.040, 189.175], ["M9", 377.040, 193.175], ["M9", 377.040, 197.175], ["M9", 377.040, 201.175], ["M9", 377.040, 205.175], ["M9", 372.040, 189.175], ["M9", 372.040, 193.175], ["M9", 372.040, 197.175], ["M9", 372.040, 201.175], ["M9", 372.040, 205.175], ["M9", 367.040, 189.175], ["M9", 367.040, 193.175], ["M9", 367.040, 197.175], ["M9", 367.040, 201.175], ["M9", 367.040, 205.175], ["M9", 362.040, 189.175], ["M9", 362.040, 193.175], ["M9", 362.040, 197.175], ["M9", 362.040, 201.175], ["M9", 362.040, 205.175],
  ["M9", 427.040, 39.175], ["M9", 427.040, 43.175], ["M9", 427.040, 47.175], ["M9", 427.040, 51.175], ["M9", 427.040, 55.175], ["M9", 422.040, 39.175], ["M9", 422.040, 43.175], ["M9", 422.040, 47.175], ["M9", 422.040, 51.175], ["M9", 422.040, 55.175], ["M9", 417.040, 39.175], ["M9", 417.040, 43.175], ["M9", 417.040, 47.175], ["M9", 417.040, 51.175], ["M9", 417.040, 55.175], ["M9", 412.040, 39.175], ["M9", 412.040, 43.175], ["M9", 412.040, 47.175], ["M9", 412.040, 51.175], ["M9", 412.040, 55.175],
  ["M9", 427.040, 89.175], ["M9", 427.040, 93.175], ["M9", 427.040, 97.175], ["M9", 427.040, 101.175], ["M9", 427.040, 105.175], ["M9", 422.040, 89.175], ["M9", 422.040, 93.175], ["M9", 422.040, 97.175], ["M9", 422.040, 101.175], ["M9", 422.040, 105.175], ["M9", 417.040, 89.175], ["M9", 417.040, 93.175], ["M9", 417.040, 97.175], ["M9", 417.040, 101.175], ["M9", 417.040, 105.175], ["M9", 412.040, 89.175], ["M9", 412.040, 93.175], ["M9", 412.040, 97.175], ["M9", 412.040, 101.175], ["M9", 412.040, 105.175],
  ["M9", 427.040, 139.175], ["M9", 427.040, 143.175], ["M9", 427.040, 147.175], ["M9", 427.040, 151.175], ["M9", 427.040, 155.175], ["M9", 422.040, 139.175], ["M9", 422.040, 143.175], ["M9", 422.040, 147.175], ["M9", 422.040, 151.175], ["M9", 422.040, 155.175], ["M9", 417.040, 139.175], ["M9", 417.040, 143.175], ["M9", 417.040, 147.175], ["M9", 417.040, 151.175], ["M9", 417.040, 155.175], ["M9", 412.040, 139.175], ["M9", 412.040, 143.175], ["M9", 412.040, 147.175], ["M9", 412.040, 151.175], ["M9", 412.040, 155.175],
  ["M9", 427.040, 189.175], ["M9", 427.040, 193.175], ["M9", 427.040, 197.175], ["M9", 427.040, 201.175], ["M9", 427.040, 205.175], ["M9", 422.040, 189.175], ["M9", 422.040, 193.175], ["M9", 422.040, 197.175], ["M9", 422.040, 201.175], ["M9", 422.040, 205.175], ["M9", 417.040, 189.175], ["M9", 417.040, 193.175], ["M9", 417.040, 197.175], ["M9", 417.040, 201.175], ["M9", 417.040, 205.175], ["M9", 412.040, 189.175], ["M9", 412.040, 193.175], ["M9", 412.040, 197.175], ["M9", 412.040, 201.175], ["M9", 412.040, 205.175],
  ["M9", 477.040, 39.175], ["M9", 477.040, 43.175], ["M9", 477.040, 47.175], ["M9", 477.040, 51.175], ["M9", 477.040, 55.175], ["M9", 472.040, 39.175], ["M9", 472.040, 43.175], ["M9", 472.040, 47.175], ["M9", 472.040, 51.175], ["M9", 472.040, 55.175], ["M9", 467.040, 39.175], ["M9", 467.040, 43.175], ["M9", 467.040, 47.175], ["M9", 467.040, 51.175], ["M9", 467.040, 55.175], ["M9", 462.040, 39.175], ["M9", 462.040, 43.175], ["M9", 462.040, 47.175], ["M9", 462.040, 51.175], ["M9", 462.040, 55.175],
  ["M9", 477.040, 89.175], ["M9", 477.040, 93.175], ["M9", 477.040, 97.175], ["M9", 477.040, 101.175], ["M9", 477.040, 105.175], ["M9", 472.040, 89.175], ["M9", 472.040, 93.175], ["M9", 472.040, 97.175], ["M9", 472.040, 101.175], ["M9", 472.040, 105.175], ["M9", 467.040, 89.175], ["M9", 467.040, 93.175], ["M9", 467.040, 97.175], ["M9", 467.040, 101.175], ["M9", 467.040, 105.175], ["M9", 462.040, 89.175], ["M9", 462.040, 93.175], ["M9", 462.040, 97.175], ["M9", 462.040, 101.175], ["M9", 462.040, 105.175],
  ["M9", 477.040, 139.175], ["M9", 477.040, 143.175], ["M9", 477.040, 147.175], ["M9", 477.040, 151.175], ["M9", 477.040, 155.175], ["M9", 472.040, 139.175], ["M9", 472.040, 143.175], ["M9", 472.040, 147.175], ["M9", 472.040, 151.175], ["M9", 472.040, 155.175], ["M9", 467.040, 139.175], ["M9", 467.040, 143.175], ["M9", 467.040, 147.175], ["M9", 467.040, 151.175], ["M9", 467.040, 155.175], ["M9", 462.040, 139.175], ["M9", 462.040, 143.175], ["M9", 462.040, 147.175], ["M9", 462.040, 151.175], ["M9", 462.040, 155.175],
  ["M9", 477.040, 189.175], ["M9", 477.040, 193.175], ["M9", 477.040, 197.175], ["M9", 477.040, 201.175], ["M9", 477.040, 205.175], ["M9", 472.040, 189.175], ["M9", 472.040, 193.175], ["M9", 472.040, 197.175], ["M9", 472.040, 201.175], ["M9", 472.040, 205.175], ["M9", 467.040, 189.175], ["M9", 467.040, 193.175], ["M9", 467.040, 197.175], ["M9", 467.040, 201.175], ["M9", 467.040, 205.175], ["M9", 462.040, 189.175], ["M9", 462.040, 193.175], ["M9", 462.040, 197.175], ["M9", 462.040, 201.175], ["M9", 462.040, 205.175],
]

