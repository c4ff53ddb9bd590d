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

The design is **not signed off**. Both levels are placed at full size; the
routed pass and the sign-off runs are in progress (see Status).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns), SS 0.63 V 100 C, 5% OCV | see below | |
| Tile placed setup WNS at SS | within 59 ps of 1.176 ns | +7.9 ps | `runs/dtf_tile_pterms12.rst` |
| Top placed setup WNS at SS | within 59 ps of 1.176 ns | +27.4 ps (-1,235.7 ps before the control pipeline) | `runs/dtf_top_pipe.rst`, `runs/dtf_top_place.rst` |
| Uncertainty | 35 ps setup, 8 ps hold | in every SDC | `sdc/` |
| Product terms | 12 to 24, nearest 26,000 cells | 12 (27,630 cells less buffers) | `doc/plan.rst` |
| Tile utilization | 54% | 54.0% placed (91.26 um tile) | `runs/dtf_tile_route.rst` |
| Channels | at most 10 um | 9.83 um | `runs/dtf_top_pipe.rst` |
| Aspect ratio | about 10:1 | 9.2:1 (959 x 104 um) | `runs/dtf_top_place.rst` |
| SLVT share | at most 25% a level | tile 0%, top 4.2% | placement runs |
| Static IR drop | 2.0% top, 0.4% tile at workload power | top 1.40% VDD_TRIG, 1.70% VSS, 0.90% VDD at placement (estimate) | `runs/dtf_top_grid.rst` |
| Throughput | 8 snapshots a cycle | 8.0 | bench `+test=workload` |
| Flush latency | 7 cycles local, 11 far-end | 7 and 11 | bench `+test=latency` |

## Tools

The project needs the machine's installed sign-off command `signoff` (only
its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD
and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog
and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks (`.ci/run`): bench and mutants of both levels, the tile through global placement, early sign-off of both levels, floorplan checks |
| `make tile-place`, `make top-place` | a level through detailed placement under `build/` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |

`build/` may be a link to a cache folder. Runs of the same thread count
repeat exactly.

## Documents

- `doc/plan.rst`: sizes, floorplan, clocking, power and test, with their derivation
- `doc/interface.rst`: ports, timing, ring frames, power states, resets and the outcome where requests meet
- `doc/register_map.rst`: the ring register map of the top and the tiles
- `doc/design_review.rst`: the review of the plan, with fixes and covering runs
- `upf/dtf_top.upf`: power intent
- `runs/runs.rst`: the table of runs, with one record per run

## Status

Open items stand in `signoff/pending` and `tb/pending`.
