kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "bench_node_latency_cycles"
max = 16

[[goal]]
figure = "bench_triangle_latency_cycles"
max = 32

[[goal]]
figure = "die_area_um2"
max = 21600
