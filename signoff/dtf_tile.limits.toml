kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "fab_clk"
modes = ["func", "tiles_off"]
period_ns = 1.176

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 8330.0
