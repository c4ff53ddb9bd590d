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

![Routed top strip](runs/dtf_top_route.png)

![Routed tile](runs/dtf_tile_route.png)

The tile is **signed off**: its whole sign-off run ends in SIGNOFF PASS
(`runs/dtf_tile_signoff.rst`). The top is **not signed off**. It is routed
to GDS with the tile's GDS merged in, and its whole sign-off run in all
three modes ends in SIGNOFF OPEN: 25 checks pass, and slack, electrical,
clocks and routing miss. Every miss is listed with its figure in
`signoff/pending` and under Status.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup at SS, routed | met, 1.176 ns less 35 ps, 5% OCV | +1.8 ps | `runs/dtf_tile_signoff.rst` |
| Tile hold at FF, routed | met, 8 ps uncertainty | +4.6 ps | `runs/dtf_tile_signoff.rst` |
| Tile slew | 320 ps | 319.7 ps at FF, after a Vt-swap ECO | `runs/dtf_tile_signoff.rst` |
| Top setup at SS, routed | met | -69.5 ps on 16 endpoints (TNS -469 ps) | `runs/dtf_top_signoff.rst` |
| Top hold at FF, routed | met | -16.2 ps on 329 tap inputs (TNS -1,886 ps) | `runs/dtf_top_signoff.rst` |
| Flat timing, top with eight tile netlists and SPEF | met | setup -70 ps at SS, hold -11 ps at FF | `runs/dtf_top_signoff.rst` |
| Top placed setup at SS | within 59 ps | +94.7 ps (-1,235.7 ps before the control pipeline) | `runs/dtf_top_pipe.rst`, `runs/dtf_top_place.rst` |
| Product terms | 12 to 24, nearest 26,000 cells | 12 (27,630 cells less buffers) | `doc/plan.rst` |
| Tile utilization | 54% | 54.0% placed, 56.2% routed | `runs/dtf_tile_signoff.rst` |
| Channels | at most 10 um | 9.83 um | `make check-floorplan` |
| Aspect ratio | about 10:1 | 9.2:1 (959 x 104 um) | `make check-floorplan` |
| SLVT share | at most 25% a level | tile 0.0% placed (0.5% routed), top 0.1% placed | `make check-floorplan` |
| Static IR drop, tile | 0.4% at workload power | 0.19% (1.34 mV) | tile sign-off `ir` |
| Static IR drop, top | 2.0% at workload power | VDD 1.44%, VDD_TRIG 0.31%, VSS 0.95%, an estimate (SRAM power from its typical-only view and the 3 mW budget) | top sign-off `ir` |
| Tile DRC and LVS | no class beyond a stock block's | pass | tile sign-off `drc`, `lvs` |
| Top DRC and LVS | no class beyond a stock block's | pass | top sign-off `drc`, `lvs` |
| Throughput | 8 snapshots a cycle | 8.0 | bench `+test=workload` |
| Flush latency | 7 cycles local, 11 far-end | 7 and 11 | bench `+test=latency` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, tile 30 and 19 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, tile 100% | `signoff run --only coverage` |
| Scan shift on the final netlists | every chain flushes | pass at both levels | `make scan-shift` |
| Four-state simulation of the final top | control outputs known after reset | pass | `make xprop` |
| Power-down simulation | every top output known, full signature load | pass on the final netlists | `make power-down` |
| Memory BIST on the final netlist | passes | pass | sign-off `gatesim` |

The top's clock reaches its port registers 0.96 ns after the clock pin at
SS on average (0.68 ns at TT, 0.51 ns at FF), and its branches lay within
80 ps of each other on estimated wires (`runs/dtf_top_signoff.rst`). The
tile's mean arrival is 246 ps at SS, with 21 ps of skew over its port
registers. Both levels together hold 229,949 cells.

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
placed at 850 MHz, the control pipeline that brought the top's placed
timing from -1,236 ps to met, and the tile, which is routed and signed off.
The figures of both levels' runs are recorded in `runs/signoff.csv`.

The top is routed to GDS and has had a whole sign-off run in `func`,
`tiles_off` and `shift`. What it misses stands in `signoff/pending` with
its figure:

- Setup at SS misses by 69.5 ps on 16 endpoints, from the control
  pipeline's isolate and reset stages into the hub link's stage registers
  after tile 5. Placement estimates read these long wires short.
- Hold at FF misses by 16.2 ps on 329 tap inputs of tiles 4 to 7, and at SS
  by 9 ps on one scan path. Hold repair after the tree stopped 14 ps short
  of its margin on estimated wires. Flat timing with the tile netlists reads
  the same setup path and 11 ps of hold.
- 133 pins exceed the 320 ps slew limit at SS, up to 483 ps, on long nets
  that the flow buffered for estimated wires only.
- One clock leaf of 72 um gives 74.7 ps of clock slew at TT (limit 60), and
  one port register sits 4 to 9 ps outside the port skew window.
- The router left one M4 spacing marker beside an SRAM's corner.
- A timing ECO on the routed top (slew and setup repair on extracted wires,
  with the marker's net routed again) was tried and stopped: the router's
  first pass over it grew to about 3,000 markers, and it could not finish
  with a sign-off run in this pass. It is the next step.

Mutants: four of the eight survivors of the last runs now have tests. The
other four are left as they are, and are listed here because no test at
the ports was found for them: `line_control` reset to 1 in the ring node,
whose only use is ANDed with a register that resets to 0 in the same stage;
a slot written every cycle in either of the ring node's FIFOs, which matters only with all four entries
full while the reader can read, which the ring's frame rates never allow;
and the tile's ring stop taking every idle word as valid, which the top
ignores between frames.

The project's own checks ran on the final netlists: the scan shift of
every chain at both levels, the four-state simulation of the top, the
power-down simulation, and flat timing of the top with all eight tile
netlists and their SPEF at SS and FF. The floorplan checks (utilization,
channels, aspect ratio, SLVT share) ran on the placed databases. Each of
these checks was seen to fail on a planted fault (`make netlist-faults`,
`make check-floorplan-faults`).

`make signoff` rebuilds both levels from a clean checkout and runs all of
the above. It stays outside CI, which takes the tile only through global
placement.
