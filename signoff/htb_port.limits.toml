kind = "block"
kit = "asap7"
cells = 45000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 1.8, fakeregfile_64x64 = 1.1 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 11203
