include = "signoff/dtf_top.limits.toml"
# The top laid out again from release 1.1's sources with the ring node's
# answer mend (eco/ring_answer), beside release 1.0's tile. The design
# description, RTL, model and bench are the patched copies that make
# answer-src writes.
design = "build/ring_answer/src/design.json"
# The strip's DRC and its timing with eight tile views run longer than a block's.
patience = 3

[vars]
tile_views = "build/dtf_top_answer/tile_views"

[files]
synth = "build/dtf_top_answer/results/asap7/dtf_top/base/1_2_yosys.v"
odb = "build/dtf_top_answer/results/asap7/dtf_top/base/6_final.odb"
gds = "build/dtf_top_answer/results/asap7/dtf_top/base/6_final.gds"

# ABSTRACT
# The released top's database as make rebuilds it: chip integration keeps
# its ports, pin shapes, pin order and outline.
[frozen]
start = "build/dtf_top/results/asap7/dtf_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# The new top replaces release 1.1's, so it may be no worse than that top's
# sign-off (record dtf_top_holdoff: 94.00 mW, setup +8.8 ps at SS, hold
# +6.3 ps at FF). The mend adds about 30 registers to the top's 1,830, so
# power may grow by 0.5%.
[[goal]]
figure = "power_mw"
max = 94.5

[[goal]]
figure = "setup_slack_ns"
min = 0.0088

[[goal]]
figure = "hold_slack_ns"
min = 0.0063

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "dtf_tile"
lef = "$tile_views/dtf_tile.lef"
lib = { slow = "$tile_views/dtf_tile_slow.lib", typical = "$tile_views/dtf_tile_typical.lib", fast = "$tile_views/dtf_tile_fast.lib" }
gds = "build/dtf_tile/results/asap7/dtf_tile/base/6_final.gds"
report = "build/signoff/dtf_tile/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/dtf_top/func.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["sdc/dtf_top/tiles_off.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dtf_top/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_tile_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow turns every register into a scan flop after synthesis, stitches the top's segments into the tiles' chains in the layout, so tile 0's scan inputs take the top chains' last flops in place of the RTL's tie and are held at the tie's 0 for the comparison, and gates each scan output with scan_mode"

# PORT BUDGETS IN SHIFT
# Shift keeps the functional port delays against the 10 ns clocks.
[[timing.port]]
name = ["core_tap*"]
modes = ["shift"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["uncore_tap*", "cap_ready"]
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["flush_req"]
modes = ["shift"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["cap_data*", "cap_valid", "cap_last"]
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["ring_rx_*"]
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["ring_tx_*"]
modes = ["shift"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "ring_rst_n"]
to = ["u_fab_reset_sync.stage1", "u_ring_reset_sync.stage1"]
modes = ["func", "tiles_off"]
reason = "each reset pin enters only its own two-stage reset synchronizer, u_fab_reset_sync or u_ring_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["trig_pwr_good"]
to = ["u_power_seq.u_good_sync.stage1"]
reason = "the regulator's power-good level, asynchronous to fab_clk, enters the sequencer's u_good_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.fab_request*", "u_ring_node.fab_ack*", "u_ring_node.ring_request*", "u_ring_node.ring_ack*"]
reason = "the ring node's reset handshake levels between its fab_clk and ring_clk sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_request_fifo.write_gray*", "u_ring_node.u_request_fifo.read_gray*", "u_ring_node.u_answer_fifo.write_gray*", "u_ring_node.u_answer_fifo.read_gray*",
        "u_ring_node.u_answer_fifo.read_binary*", "u_ring_node.u_answer_fifo.write_binary*", "u_ring_node.u_request_fifo.write_binary*"]
reason = "Gray-coded FIFO pointers, a synchronizer for each bit; a pointer's top Gray bit equals its top binary bit, and synthesis keeps one register for both (the answer FIFO's read pointer, and in this top both FIFOs' write pointers), so that register crosses"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_request_fifo.memory*", "u_ring_node.u_answer_fifo.memory*"]
reason = "FIFO words, read only after the write pointer that announced them has crossed"

# POWER
# The bump map of flow/dtf_top/bump_map.tsv, which scripts/bump_map.tcl
# writes: three points on each bump's own M9 strap, within its 16 um pad.
[power]
# Peak is the workload's sustained stretch: every term armed, random taps and
# capture writing every cycle.
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
# Each SRAM counts with the 3 mW of the power budget, added to the clock
# and leakage power of its typical-only view, so its share is overstated.
macro_mw.fakeram_256x64 = 3.0
sources.VDD = [
  ["M9", 28.540, 21.11], ["M9", 28.540, 27.11], ["M9", 28.540, 33.11],
  ["M9", 78.540, 71.11], ["M9", 78.540, 77.11], ["M9", 78.540, 83.11],
  ["M9", 128.540, 21.11], ["M9", 128.540, 27.11], ["M9", 128.540, 33.11],
  ["M9", 228.540, 71.11], ["M9", 228.540, 77.11], ["M9", 228.540, 83.11],
  ["M9", 628.540, 71.11], ["M9", 628.540, 77.11], ["M9", 628.540, 83.11],
  ["M9", 928.540, 71.11], ["M9", 928.540, 77.11], ["M9", 928.540, 83.11],
]
sources.VDD_TRIG = [
  ["M9", 168.540, 71.11], ["M9", 168.540, 77.11], ["M9", 168.540, 83.11],
  ["M9", 218.540, 21.11], ["M9", 218.540, 27.11], ["M9", 218.540, 33.11],
  ["M9", 268.540, 71.11], ["M9", 268.540, 77.11], ["M9", 268.540, 83.11],
  ["M9", 318.540, 21.11], ["M9", 318.540, 27.11], ["M9", 318.540, 33.11],
  ["M9", 368.540, 71.11], ["M9", 368.540, 77.11], ["M9", 368.540, 83.11],
  ["M9", 418.540, 21.11], ["M9", 418.540, 27.11], ["M9", 418.540, 33.11],
  ["M9", 468.540, 71.11], ["M9", 468.540, 77.11], ["M9", 468.540, 83.11],
  ["M9", 518.540, 21.11], ["M9", 518.540, 27.11], ["M9", 518.540, 33.11],
  ["M9", 568.540, 71.11], ["M9", 568.540, 77.11], ["M9", 568.540, 83.11],
  ["M9", 618.540, 21.11], ["M9", 618.540, 27.11], ["M9", 618.540, 33.11],
  ["M9", 668.540, 71.11], ["M9", 668.540, 77.11], ["M9", 668.540, 83.11],
  ["M9", 718.540, 21.11], ["M9", 718.540, 27.11], ["M9", 718.540, 33.11],
  ["M9", 768.540, 71.11], ["M9", 768.540, 77.11], ["M9", 768.540, 83.11],
  ["M9", 818.540, 21.11], ["M9", 818.540, 27.11], ["M9", 818.540, 33.11],
  ["M9", 868.540, 71.11], ["M9", 868.540, 77.11], ["M9", 868.540, 83.11],
  ["M9", 918.540, 21.11], ["M9", 918.540, 27.11], ["M9", 918.540, 33.11],
]
sources.VSS = [
  ["M9", 23.540, 71.11], ["M9", 23.540, 77.11], ["M9", 23.540, 83.11],
  ["M9", 73.540, 21.11], ["M9", 73.540, 27.11], ["M9", 73.540, 33.11],
  ["M9", 123.540, 71.11], ["M9", 123.540, 77.11], ["M9", 123.540, 83.11],
  ["M9", 173.540, 21.11], ["M9", 173.540, 27.11], ["M9", 173.540, 33.11],
  ["M9", 273.540, 21.11], ["M9", 273.540, 27.11], ["M9", 273.540, 33.11],
  ["M9", 323.540, 71.11], ["M9", 323.540, 77.11], ["M9", 323.540, 83.11],
  ["M9", 373.540, 21.11], ["M9", 373.540, 27.11], ["M9", 373.540, 33.11],
  ["M9", 423.540, 71.11], ["M9", 423.540, 77.11], ["M9", 423.540, 83.11],
  ["M9", 473.540, 21.11], ["M9", 473.540, 27.11], ["M9", 473.540, 33.11],
  ["M9", 523.540, 71.11], ["M9", 523.540, 77.11], ["M9", 523.540, 83.11],
  ["M9", 573.540, 21.11], ["M9", 573.540, 27.11], ["M9", 573.540, 33.11],
  ["M9", 673.540, 21.11], ["M9", 673.540, 27.11], ["M9", 673.540, 33.11],
  ["M9", 723.540, 71.11], ["M9", 723.540, 77.11], ["M9", 723.540, 83.11],
  ["M9", 773.540, 21.11], ["M9", 773.540, 27.11], ["M9", 773.540, 33.11],
  ["M9", 823.540, 71.11], ["M9", 823.540, 77.11], ["M9", 823.540, 83.11],
  ["M9", 873.540, 21.11], ["M9", 873.540, 27.11], ["M9", 873.540, 33.11],
]
