kind = "block"
kit = "asap7"
cells = 30000

[[timing.clock]]
name = "fab_clk"
modes = ["func", "tiles_off"]
period_ns = 1.176

[[timing.clock]]
name = "ring_clk"
modes = ["func", "tiles_off"]
period_ns = 5.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["core_tap*"]
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["uncore_tap*"]
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["flush_req"]
modes = ["func", "tiles_off"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["cap_*"]
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["ring_rx_*"]
modes = ["func", "tiles_off"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["ring_tx_*"]
modes = ["func", "tiles_off"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_snapshots_per_cycle"
min = 8.0

[[goal]]
figure = "die_area_um2"
max = 100000.0
