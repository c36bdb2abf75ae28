# nsh_classifier: the top, with eight nsh_pipe partitions
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.1

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.0207]

[[timing.clock]]
name = ["buf_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["hdr*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["res*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["pb_in*", "pb_out*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "bench_flits_per_cycle"
min = 3.8

[[goal]]
figure = "die_area_um2"
max = 590000
