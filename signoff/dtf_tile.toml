include = "signoff/dtf_tile.limits.toml"
design = "designs/dtf_tile.json"

# A layout of an earlier stage can be judged with -D layout=4_cts.
[vars]
layout = "6_final"

[files]
synth = "build/dtf_tile/results/asap7/dtf_tile/base/1_2_yosys.v"
odb = "build/dtf_tile/results/asap7/dtf_tile/base/$layout.odb"
gds = "build/dtf_tile/results/asap7/dtf_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/dtf_tile/func.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["sdc/dtf_tile/tiles_off.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dtf_tile/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow turns every register into a scan flop after synthesis, stitches eight chains after global placement and gates each scan output with scan_mode, which the RTL ties low"

# PORT BUDGETS
[[timing.port]]
name = ["core_tap*"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = ["uncore_tap*"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["hub_west_in*", "hub_east_in*"]
input_ns = [0.0, 0.88]

[[timing.port]]
name = ["hub_west_out*", "hub_east_out*", "hub_west_en*", "hub_east_en*", "cond*"]
output_ns = [0.0, 0.90]

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.0, 0.20]

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 0.20]

[[timing.port]]
name = ["tile_rst_n"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
# Peak is the workload's sustained stretch: every term armed, random taps and
# capture writing every cycle.
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
