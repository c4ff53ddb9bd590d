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
(`runs/dtf_tile_signoff.rst`, run again on the current bench and power
window). The top is **not signed off**. It is routed to GDS with the tile's
GDS merged in, and its whole sign-off run in all three modes ends in
SIGNOFF OPEN with setup and hold met at every corner: clock slew on one
leaf and signal slew on the scan-out return nets stay open, each listed
with its figure in `signoff/pending` and under Status. The top's figures
come from the flow at commit e888bc8 (run `dtf_top_trees`).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup at SS, routed | met, 1.176 ns less 35 ps, 5% OCV | +1.8 ps | `runs/dtf_tile_signoff.rst` |
| Tile hold at FF, routed | met, 8 ps uncertainty | +4.6 ps | `runs/dtf_tile_signoff.rst` |
| Tile slew | 320 ps | 319.7 ps at FF, after a Vt-swap ECO | `runs/dtf_tile_signoff.rst` |
| Top setup at SS, routed | met | +31.5 ps (+56.5 ps between the top's own registers) | `runs/dtf_top_trees.rst` |
| Top hold at FF, routed | met | +0.3 ps; tap inputs +12.4 ps; 4,589 hold buffers in all (8,347 on the spine) | `runs/dtf_top_trees.rst` |
| Top slew | 320 ps | 8 pins at SS up to 479 ps, all on the scan-out return (open) | `runs/dtf_top_trees.rst` |
| Top clock slew at TT | 60 ps | 67.1 ps on 2 pins of one leaf (open) | `runs/dtf_top_trees.rst` |
| Port registers against the mean arrival | within 58.8 ps | 23.6 ps at worst | top sign-off `clocks` |
| Flat timing, top with eight tile netlists and SPEF | met | setup -7.3 ps at SS, hold -8.4 ps at SS and -19.8 ps at FF (open) | `make flat-timing` |
| Top placed setup at SS | within 59 ps | +94.7 ps (-1,235.7 ps before the control pipeline) | `runs/dtf_top_pipe.rst`, `runs/dtf_top_place.rst` |
| Product terms | 12 to 24, nearest 26,000 cells | 12 (27,630 cells less buffers) | `doc/plan.rst` |
| Tile utilization | 54% | 54.0% placed, 56.6% final | `runs/dtf_tile_signoff.rst` |
| Die area | tile at most 8,330 um2, top at most 100,000 um2 | 8,328 um2 (91.26 um square), 99,952 um2 (959.04 x 104.22 um) | sign-off `goals` |
| Channels | at most 10 um | 9.83 um | `make check-floorplan` |
| Aspect ratio | about 10:1 | 9.2:1 | `make check-floorplan` |
| SLVT share | at most 25% a level | tile 0.55%, top 0.4% (76 of 18,441 cells, routed) | `make check-floorplan` |
| Static IR drop at the sustained workload's power | tile 0.4%, top 2.0% | tile 0.30% at 9.40 mW; top VDD 1.89%, VDD_TRIG 0.74%, VSS 1.01% at 93.9 mW, an estimate (SRAM power from its typical-only view and the 3 mW budget) | sign-off `ir` |
| Static IR drop at 1.25 times peak, tile and top added | 3% | VDD_TRIG 1.30%, VDD 2.36%, VSS 1.55% (VDD and VSS estimates) | `make ir-peak` |
| Tile DRC and LVS | no class beyond a stock block's | pass | tile sign-off `drc`, `lvs` |
| Top DRC, LVS and routing | no class beyond a stock block's, no router marker | pass | top sign-off `drc`, `lvs`, `routing` |
| Throughput | 8 snapshots a cycle | 8.0 | bench `+test=workload` |
| Flush latency | 7 cycles local, 11 far-end | 7 and 11 | bench `+test=latency` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, tile 30 and 19 | sign-off `mutants` |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, tile 100% | sign-off `coverage` |
| Scan shift on the final netlists | every chain flushes | pass at both levels | `make scan-shift` |
| Four-state simulation of the final top | control outputs known after reset | pass | `make xprop` |
| Power-down simulation | every top output known, clamps closed, ring bypassed, full signature load | pass on the final netlists | `make power-down` |
| Memory BIST on the final netlist | March C- passes, a stuck cell fails it | pass, and the stuck cell sets FAIL_A and FAIL_B | `make bist-netlist`, `make bist-netlist-faults` |

The top's clock reaches its port registers 0.94 ns after the clock pin at
SS on average (0.71 ns at TT, 0.57 ns at FF). The tile's mean arrival is 246
ps at SS. Both levels hold 229,949 cells.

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
| `make handoff` | both levels' databases, GDS, LEF, Liberty at three corners, netlists, SPEF and SDC by mode, with the UPF, collected under `build/handoff` with a manifest |
| `make netlist-checks`, `make netlist-faults` | scan shift, four-state, power-down and memory BIST simulations and flat timing on the final netlists, and each check's planted faults |
| `make ir-peak` | both levels' static drop added per rail and held to 3% at 1.25 times the sustained workload's power |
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

Closed: the specification, model, RTL and bench at full size (the RTL is
frozen), both levels placed at 850 MHz, and the tile, which is routed and
signed off. The figures of both levels' runs are recorded in
`runs/signoff.csv`.

The top's clock was rebuilt (`runs/dtf_top_trees.rst`): a trunk to the
middle of the strip and two balanced binary trees, one to the tiles' clock
gates and one to the registers, in place of a spine padded branch by branch.
With the repair on the global router's parasitics and a scripted Vt-swap
ECO on the routed database, the top now meets setup and hold at every
corner in `func`, `tiles_off` and `shift`, its port registers lie within
the skew window, and the router's marker beside the SRAMs is gone (the
SRAMs now keep 2.16 um between them). What stays open, in `signoff/pending`:

- Clock slew of 67.1 ps at TT on two registers of one leaf of
  `clock_zone_7` (limit 60 ps). The leaf reaches from channel 7 to the east
  end, 100 um, because the tree builder did not hold its 40 um cluster limit
  on that small stretch.
- Slew up to 479 ps at SS on 8 pins, the first repeater of each scan-out
  return net. The placer left each chain's output gate and kept BUFx2 port
  buffer 350 um from its port.
- Flat timing with all eight tile netlists and their SPEF misses setup by
  7.3 ps at SS (`u_control_pipe.isolate_q[4]` into `u_tile_3`'s hub input,
  which the top's timing with the tile's view reads at +31.5 ps or more, a
  difference not yet explained), and hold by 8.4 ps at SS and 19.8 ps at FF
  from five `scan_in` ports into their chains' first flops. The flat session
  takes the port budgets' mean arrival over all registers, the tiles' 37,000
  among them, which lies 20 ps earlier at FF than the mean over the top's
  own registers that sign-off uses.
- The tile clock pins lie within 5.7 ps of each other at the tree, but
  34 ps at SS and 27 ps at FF after routing (tiles 6 and 7 early), against
  the 15 ps aimed at. It costs no slack at the top, and is not a limit.

The first two have a fix in the flow that this run did not have: a stretch
of registers wider than 60 um is split for its own local tree, and the
scan-out gates and port buffers are held beside their ports for global
placement. They take effect from the next placement, and were not run to a
routed database here.

`make signoff` builds both levels from a clean checkout, runs the sign-off
command on each and the project's own checks, and collects the hand-off
folder. It has not yet been run end to end from an empty `build/`: the
top's figures above come from its stages run one by one on this machine.
No release has been made.

Mutants: the survivors are listed here because no test at the ports was
found for them: `line_control` reset to 1 in the ring node, whose only use
is ANDed with a register that resets to 0 in the same stage; a slot written
every cycle in either of the ring node's FIFOs, which matters only with all
four entries full while the reader can read, which the ring's frame rates
never allow; and the tile's ring stop taking every idle word as valid,
which the top ignores between frames.

The project's own checks ran on the final netlists of this run: the scan
shift of every chain at both levels, the four-state simulation of the top,
the power-down simulation (tiles 0 and 7 loaded in full, the rest one
register each), March C- on both SRAMs and flat timing at SS and FF. Each
netlist check was seen to fail on its planted faults on these netlists
(`make netlist-faults`). The floorplan checks ran on the top's final
database of this run and on the tile's of its signed-off run, and their
fault cases (`make check-floorplan-faults`) were last run in an earlier pass.
