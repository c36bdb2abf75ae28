# nsh_pipe: one classifier pipe, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_slew_ns = 0.1

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.0207]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[goal]]
figure = "die_area_um2"
max = 45050
