include = "signoff/htb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/htb_top/results/asap7/htb_top/base/1_2_yosys.v"
odb = "build/htb_top/results/asap7/htb_top/base/6_final.odb"
gds = "build/htb_top/results/asap7/htb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/htb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htb_top_shift.sdc"]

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
