kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "host*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "eng*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[goal]]
figure = "bench_policed_per_cycle"
min = 7.95

[[goal]]
figure = "bench_dispatched_per_cycle"
min = 3.95

[[goal]]
figure = "bench_responses_per_cycle"
min = 3.95

[[goal]]
figure = "die_area_um2"
max = 119414
