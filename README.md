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

Both levels are **signed off**: one `make signoff` from a clean checkout of
commit 512b2a5 with an empty `build/` routes the tile and the top to GDS
(the tile's GDS merged into the top's), and the sign-off command ends in
SIGNOFF PASS on each: the tile with 28 checks passed, the top with 30 in
all three modes (`func`, `tiles_off`, `shift`). Flat timing with all eight
tile netlists and the project's own checks run after them in the same
target (Status). The figures below come from that run unless a row names
another (records `runs/dtf_top_window.rst`, `runs/dtf_tile_signoff.rst`).
No release has been made yet.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup at SS, routed | met, 1.176 ns less 35 ps, 5% OCV | +1.8 ps | `make signoff` at 512b2a5; `runs/dtf_tile_signoff.rst` |
| Tile hold at FF, routed | met, 8 ps uncertainty | +4.6 ps | `make signoff` at 512b2a5 |
| Tile slew | 320 ps | 319.7 ps at FF, after a Vt-swap ECO | `make signoff` at fc2a1ec (sign-off `electrical` passes at 512b2a5) |
| Top setup at SS, routed | met | +8.6 ps, met in every mode and corner | `make signoff` at 512b2a5; `runs/dtf_top_window.rst` |
| Top hold at FF, routed | met | +10.3 ps at FF, met in every mode and corner, after 746 hold buffers of the hold stage | `make signoff` at 512b2a5; `runs/dtf_top_eco.rst` |
| Top slew | 320 ps | met (sign-off `electrical`); 4 band repeaters on nets of 311 to 341 ps | `make signoff` at 512b2a5 |
| Top clock slew at TT | 60 ps | 55.1 ps at worst (sign-off `clocks`) | `make signoff` at 512b2a5 |
| Tile inputs' transition at the top | 80 ps, the tile view's limit | met at every pin | `make signoff` at fc2a1ec |
| Port registers against the mean arrival | within 58.8 ps | 40.7 ps at SS, 38.7 ps at TT, 35.4 ps at FF, on `u_control_pipe.position_rst_n[4]`, after the clock-window stage's 3 Vt swaps (62.8 ps at SS at 2acb382) | top sign-off `clocks` in `make signoff` at 512b2a5 |
| Flat timing, top with eight tile netlists and SPEF | met | setup +21 ps at SS and +332 ps at FF; hold +23 ps at SS and +5 ps at FF | `make flat-timing` in `make signoff` at 512b2a5 |
| Top placed setup at SS | within 59 ps | +94.7 ps (-1,235.7 ps before the control pipeline) | `runs/dtf_top_pipe.rst`, `runs/dtf_top_place.rst` |
| Product terms | 12 to 24, nearest 26,000 cells | 12 (27,630 cells less buffers) | `doc/plan.rst` |
| Tile utilization | 54% | 54.0% placed, 56.6% final | `runs/dtf_tile_signoff.rst` |
| Die area | tile at most 8,330 um2, top at most 100,000 um2 | 8,328 um2 (91.26 um square), 99,951 um2 (959.04 x 104.22 um) | sign-off `goals` |
| Channels | at most 10 um | 9.83 um | `make check-floorplan` |
| Aspect ratio | about 10:1 | 9.2:1 | `make check-floorplan` |
| SLVT share | at most 25% a level | tile 0.55% (175 of 31,768 cells), top 0.68% (129 of 18,978 cells), counted in the final netlists of `make signoff` at 512b2a5 | the final netlists' cell names |
| Static IR drop at the sustained workload's power | tile 0.4%, top 2.0% | tile 0.30% at 9.40 mW; top VDD 1.58%, VDD_TRIG 0.74%, VSS 1.29% at 93.98 mW; VDD and VSS are estimates (SRAM power from its typical-only view and the 3 mW budget) | sign-off `ir` in `make signoff` at 512b2a5 |
| Static IR drop at 1.25 times peak, tile and top added | 3% | VDD_TRIG 1.30%, VDD 1.97%, VSS 1.90% (VDD and VSS estimates) | `make ir-peak` in `make signoff` at 512b2a5 |
| Tile DRC and LVS | no class beyond a stock block's | pass | tile sign-off `drc`, `lvs` |
| Top DRC, LVS and routing | no class beyond a stock block's, no router marker | pass | top sign-off `drc`, `lvs`, `routing` |
| Throughput | 8 snapshots a cycle | 8.0 | bench `+test=workload` |
| Flush latency | 7 cycles local, 11 far-end | 7 and 11 | bench `+test=latency` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 19, tile 30 and 19 | sign-off `mutants` |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, tile 100% | sign-off `coverage` |
| Scan shift on the final netlists | every chain flushes | pass at both levels | `make scan-shift` in `make signoff` at 512b2a5 |
| Four-state simulation of the final top | control outputs known after reset | pass | `make xprop` in `make signoff` at 512b2a5 |
| Power-down simulation | every top output known, clamps closed, ring bypassed, full signature load | pass on the final netlists | `make power-down` in `make signoff` at 512b2a5 |
| Memory BIST on the final netlist | March C- passes, a stuck cell fails it | pass, and the stuck cell sets FAIL_A and FAIL_B | `make bist-netlist`, `make bist-netlist-faults` in `make signoff` at 512b2a5 |

The top's clock reaches its port registers 0.92 ns after the clock pin at
SS on average (0.70 ns at TT, 0.57 ns at FF; `make signoff` at 512b2a5). The tile's mean arrival is 246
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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each (the tile's beside the top's flow), the hand-off folder, and the project's own checks; 329 minutes on this machine's 15 cores at 512b2a5 |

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
frozen), and both levels routed to GDS and signed off. `signoff/pending`
is empty. The recorded figures in `runs/signoff.csv` are those of earlier
runs (the tile's equal the clean runs'; the top's are those of run
`dtf_top_trees`), since `make signoff` does not run the command with
`--record`; the command's `record` check passed against them in this run.

`make signoff` ran from a clean checkout of commit 512b2a5 with an empty
`build/` on this machine, at fixed thread counts (tile flow 8, top flow 10,
the tile's sign-off run 4 jobs beside the top's flow, the top's 12 after
it), from 19:02 UTC (record `runs/dtf_top_window.rst`):

- Tile: GDS and views by 21:17, equal byte for byte to those of the run at
  2acb382; its sign-off run ended at 22:09 in SIGNOFF PASS (28 checks).
- Top: the hold stage (750 buffers) routed in one session, the new
  clock-window stage made three Vt swaps on zone 4's clock buffers, and the
  sign-off run ended at 23:47 in SIGNOFF PASS (30 checks): setup +8.6 ps at
  SS, hold +10.3 ps at FF, the port register that missed at 2acb382 now
  40.7 ps from the mean (window 58.8 ps), VDD drop 1.58% with the new east
  VDD bump, DRC, LVS and routing clean, die 99,951 um2.
- After both: the hand-off folder collected 25 of 25 files, `make ir-peak`
  passed (1.30%, 1.97% and 1.90% at 1.25 times peak) and caught its four
  planted faults, and the floorplan checks and their planted faults passed.
  The netlist checks on the final netlists passed: flat timing with all
  eight tile netlists and their SPEF met setup (+21 ps at SS, +332 ps at
  FF) and hold (+23 ps at SS, +5 ps at FF); the scan shift of every chain
  at both levels, the four-state simulation of the top, the power-down
  simulation and March C- on both SRAMs passed, and all 14 of their planted
  faults were caught. The target ended at 00:31 UTC after 329 minutes with
  0 failed steps.

The two items open at 2acb382 were closed at their causes: nothing on the
routed database held the port registers to the window, and the bump map
left the strip's east 330 um without a VDD bump (record
`runs/dtf_top_window.rst`).

Three faults of the timing views and of flat timing were found and fixed
(`runs/dtf_top_views.rst`): the tile's views gave each input's
setup at an ideal edge, 67 ps better than flat timing where the top brought
255 ps; the top's hand-off views counted the clock ports' driving cell into
every arc (setup 9.7 ps and 28.5 ps too small); and flat timing took the
port budgets' reference over the tiles' registers too.

No release has been made.

Mutants: the survivors are listed here because no test at the ports was
found for them: `line_control` reset to 1 in the ring node, whose only use
is ANDed with a register that resets to 0 in the same stage; a slot written
every cycle in either of the ring node's FIFOs, which matters only with all
four entries full while the reader can read, which the ring's frame rates
never allow; and the tile's ring stop taking every idle word as valid,
which the top ignores between frames.

The paragraphs below are the record of the netlist checks in earlier runs.

In `make signoff` at 2acb382, after the top's sign-off run, the hand-off
folder collected all 25 files, `make ir-peak` passed and caught its four
planted faults, and the floorplan checks and their planted faults passed.
Of the netlist checks on the final netlists, flat timing (the top with all
eight tile netlists and their SPEF, 273,132 instances) met at both corners:
setup +14 ps at SS and +332 ps at FF, hold +23 ps at SS and +5 ps at FF. The
scan shift of every chain at both levels and March C- on both SRAMs passed.
The four-state simulation of the top and the power-down simulation passed.
Of the 14 planted faults of the netlist checks, 13 had been caught and none
missed when this was written, at 7 h 36 min into the target; the last was
still running, so the target's end and its total time are not recorded.
The only failed step up to then was the top's sign-off run. The paragraph
below is the record of `make signoff` at fc2a1ec.

The project's own checks ran in `make signoff` at fc2a1ec, on that run's
final netlists and databases: the scan shift of every chain at both levels,
the four-state simulation of the top, the power-down simulation (tiles 0
and 7 loaded in full, the rest one register each, power-down under ring
traffic, a fall of `trig_pwr_good`) and March C- on both SRAMs pass; flat
timing at SS meets setup (+31 ps) and misses hold (-6.5 ps), which stopped
the target before the fast corner; `make flat-timing-fast`, run by hand in
the same clone and build, met setup (+347 ps) and missed hold by 12.9 ps.
`make signoff` now runs the netlist checks with `make -k`. The hand-off folder collected all 25 files, `make
ir-peak` passed, the floorplan checks and their planted faults passed, and
`make netlist-faults` caught all 14 planted faults of the netlist checks.
The target took 353 minutes and ended with two failed steps: the top's
sign-off run and the netlist checks (flat timing's hold).
