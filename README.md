# Jackrabbit-DTF

Jackrabbit-DTF is the switchable-supply defect-detection fabric of a server
processor. It watches control signals tapped from one core complex and
flushes the pipeline when a condition loaded in the field matches, so that
errata found after tapeout can be worked around in silicon. Eight identical
match tiles (`dtf_tile`) sit in one row on the switched rail VDD_TRIG, and the
always-on top (`dtf_top`) on VDD holds the hub links, condition transport,
recovery register, capture history in two 256x64 SRAMs, memory BIST, the chip
ring node and the power-state sequencer. It is built in ASAP7 at 850 MHz with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed top strip](runs/dtf_top_place.png)

The design is **not signed off**. The tile is routed to GDS and has had a
whole sign-off run, which ends in FAIL on slack, electrical and record. The top is placed and
has its clock tree, and is not yet routed. What is open is listed under
Status and, item by item, in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup at SS, routed | met, 1.176 ns less 35 ps, 5% OCV | -8.0 ps (TNS -54.8 ps) | `runs/dtf_tile_route.rst` |
| Tile hold at FF, routed | met, 8 ps uncertainty | +7.6 ps | `runs/dtf_tile_route.rst` |
| Top setup at SS after the tree | met | +29.7 ps, estimated wires | `runs/dtf_top_clock.rst` |
| Top hold at FF after the tree | met | +13.0 ps, estimated wires | `runs/dtf_top_clock.rst` |
| Top placed setup at SS | within 59 ps | +94.7 ps (-1,235.7 ps before the control pipeline) | `runs/dtf_top_pipe.rst`, `runs/dtf_top_place.rst` |
| Product terms | 12 to 24, nearest 26,000 cells | 12 (27,630 cells less buffers) | `doc/plan.rst` |
| Tile utilization | 54% | 54.0% placed, 56.6% routed | `runs/dtf_tile_route.rst` |
| Channels | at most 10 um | 9.83 um | `runs/dtf_top_pipe.rst` |
| Aspect ratio | about 10:1 | 9.2:1 (959 x 104 um) | `runs/dtf_top_pipe.rst` |
| SLVT share | at most 25% a level | tile 0%, top 0.1% | `scripts/check_floorplan.tcl` on the placed databases |
| Static IR drop, tile | 0.4% at workload power | 0.18% (1.28 mV) | tile sign-off `ir` |
| Static IR drop, top | 2.0% at workload power | 1.40% VDD_TRIG, 1.70% VSS, 0.90% VDD, estimate at placement | `runs/dtf_top_grid.rst` |
| Tile DRC and LVS | no class beyond a stock block's | pass | tile sign-off `drc`, `lvs` |
| Throughput | 8 snapshots a cycle | 8.0 | bench `+test=workload` |
| Flush latency | 7 cycles local, 11 far-end | 7 and 11 | bench `+test=latency` |
| Mutants | 26 of 30, 14 of 20 | top 26 and 18, tile 30 and 18 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | top 99.2% and 99.0%, tile 100% | `signoff run --only coverage` |
| Power-down simulation | every top output known, full signature load | passes on the placed netlists | `make power-down` |
| Memory BIST on the final netlist | passes | not yet run on a routed top | sign-off `gatesim` |

The top's clock insertion delay is about 1.0 ns at SS, with all branches
within 56 ps (`runs/dtf_top_clock.rst`). The tile's is 245 ps at SS.

## Tools

The project needs the machine's installed sign-off command `signoff` (only
its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD
and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog
and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` (also `make test`) | the test command and landing checks: bench, coverage and mutants of both levels, the tile through global placement, early sign-off of both levels, floorplan checks |
| `make tile-final`, `make top-final` | a level to GDS under `build/`, each stage redone only when its inputs' content changes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |

## Documents

- `doc/plan.rst`: sizes, floorplan, clocking, power and test, with their derivation
- `doc/interface.rst`: ports, timing, ring frames, power states, resets and the outcome where requests meet
- `doc/register_map.rst`: the ring register map of the top and the tiles
- `doc/integration.rst`: placement, supplies, clocks, port budgets and test for the chip team
- `doc/design_review.rst`: the review of the plan, with fixes and covering runs
- `upf/dtf_top.upf`: power intent
- `runs/runs.rst`: the table of runs, with one record per run

## Status

Closed: the specification, model, RTL and bench at full size, both levels
placed at 850 MHz, the tile routed with a clean DRC and LVS, the control
pipeline that brought the top's placed timing from -1,236 ps to met.

Open (`signoff/pending`):

- The tile misses setup at SS by 8 ps on `tile_rst_n` and on one hub lane,
  the slew limit by 8 ps on the scan enable and reset trees, and a port
  buffer on `scan_out`. The stitching script already adds the buffer, which
  takes effect at the next placement.
- The tile's gate simulation first failed on the bench's judgement of
  `ring_tx_frame` before the power-on reset had passed its synchronizer. With
  the bench and the specification corrected, all 24 runs pass on the
  synthesized and the final netlist (`signoff run --only gatesim`).
- The top is not routed, so it has no GDS, no whole sign-off run, no flat
  timing and no netlist checks on final netlists. The top's scan stitching
  leaves a second driver on each `scan_out`.
- `runs/signoff.csv` has no recorded figures yet.
