kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[goal]]
figure = "bench_token_rate_pct"
min = 99

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 175143
