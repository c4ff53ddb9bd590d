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

![Routed top strip, make signoff at 9cbeec0](runs/dtf_top_route.png)

**Release 1.0** is commit 9cbeec0 (release note `doc/release_1.0.rst`).
Both levels are signed off: one `make signoff` from a clean checkout of
9cbeec0 with an empty `build/` routes the tile and the top to GDS (the
tile's GDS merged into the top's), and the sign-off command ends in SIGNOFF
PASS on each, the tile with 28 checks passed and the top with 30 in all
three modes (`func`, `tiles_off`, `shift`). The same target then runs flat
timing with all eight tile netlists and the project's own checks on the
final netlists and databases. The figures below come from that run, the
release run (record `runs/dtf_release.rst`), unless a row names another.

**Release 1.1** adds the flush holdoff (`REC_HOLDOFF` at 0x030, `REVISION`
at 0x002; release note `doc/release_1.1.rst`). It is delivered as an ECO on
release 1.0's routed top: the released `rtl/`, `model/`, `tb/` and
`design.json` are unchanged and locked, the 1.1 changes are patches in
`eco/flush_holdoff/`, and the ECO stage joins 109 cells to the released
top's database with no start cell moved. Its own sign-off configuration,
`signoff/dtf_top_holdoff.toml`, ends in SIGNOFF PASS with 31 checks in all
three modes, `equiv` and `frozen` included (records `runs/dtf_top_holdoff.rst`
and `runs/release_1.1.rst`).
The tile is release 1.0's.

![Release 1.1's new cells (orange) at the west end](runs/dtf_top_holdoff.png)

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup at SS, routed | met, 1.176 ns less 35 ps, 5% OCV | +1.8 ps | release run, tile sign-off `slack` |
| Tile hold at FF, routed | met, 8 ps uncertainty | +4.6 ps | release run |
| Tile slew | 320 ps | 319.7 ps at FF, after the slew ECO (`runs/dtf_tile_signoff.rst`) | release run, sign-off `electrical` |
| Top setup at SS, routed | met | +8.6 ps, met in every mode and corner | release run, top sign-off `slack` |
| Top hold at FF, routed | met | +10.3 ps, met in every mode and corner, after the hold stage's 746 buffers; the worst path ends at an SRAM data pin, so the figure rests on the SRAM's typical-only view (estimate) | release run |
| Top slew | 320 ps | met (sign-off `electrical`), with 4 band repeaters from the hold stage | release run |
| Top clock slew at TT | 60 ps | 55.1 ps at worst | release run, sign-off `clocks` |
| Tile inputs' transition at the top | 80 ps, the tile view's limit | met at every pin, worst 69.5 ps at SS | release run, sign-off `electrical` |
| Port registers against the mean arrival | within 58.8 ps | 40.7 ps at SS, 38.7 ps at TT, 35.4 ps at FF, on `u_control_pipe.position_rst_n[4]`, after the clock-window stage's 3 Vt swaps | release run, sign-off `clocks`; `runs/dtf_top_window.rst` |
| Flat timing, top with eight tile netlists and SPEF | met | setup +21 ps at SS and +332 ps at FF; hold +23 ps at SS and +5 ps at FF | release run, `make flat-timing` |
| Top placed setup at SS | within 59 ps | +94.7 ps (-1,235.7 ps before the control pipeline) | `runs/dtf_top_pipe.rst`, `runs/dtf_top_place.rst` |
| Product terms | 12 to 24, nearest 26,000 cells | 12 (27,630 cells less buffers and ties) | `runs/dtf_tile_synth.rst`; release run, sign-off `size` |
| Tile utilization | 54% | 54.0% placed, 56.6% routed | release run, `make check-floorplan` and sign-off figures |
| Die area | tile at most 8,330 um2, top at most 100,000 um2 | 8,328 um2 (91.26 um square), 99,951 um2 (959.04 x 104.22 um) | release run, sign-off `goals` |
| Channels | at most 10 um | 9.83 um | release run, `make check-floorplan` |
| Aspect ratio | about 10:1 | 9.2:1 | release run, `make check-floorplan` |
| SLVT share | at most 25% a level | tile 0.55% (175 of 31,768 cells), top 0.68% (129 of 18,978 cells) in the final netlists | release run, hand-off netlists |
| Static IR drop at the sustained workload's power | tile 0.4%, top 2.0% | tile 0.30% at 9.40 mW; top VDD_TRIG 0.74%, VDD 1.58%, VSS 1.29% at 93.98 mW; VDD, VSS and the top's power are estimates (SRAM power from its typical-only view and the 3 mW budget) | release run, sign-off `ir` |
| Static IR drop at 1.25 times peak, tile and top added | 3% | VDD_TRIG 1.30%, VDD 1.97%, VSS 1.90% (VDD and VSS estimates) | release run, `make ir-peak` |
| Tile DRC and LVS | no class beyond a stock block's | pass | release run, tile sign-off `drc`, `lvs` |
| Top DRC, LVS and routing | no class beyond a stock block's, no router marker | pass | release run, top sign-off `drc`, `lvs`, `routing` |
| Throughput | 8 snapshots a cycle | 8.0 | bench `+test=workload` |
| Flush latency | 7 cycles local, 11 far-end | 7 and 11 | bench `+test=latency` |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20, tile 30 of 30 and 19 of 20 | release run, sign-off `mutants` |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, tile 100% and 100% | release run, sign-off `coverage` |
| Scan shift on the final netlists | every chain flushes | pass at both levels | release run, `make scan-shift` |
| Four-state simulation of the final top | control outputs known after reset | pass | release run, `make xprop` |
| Power-down simulation | every top output known, clamps closed, ring bypassed, full signature load | pass on the final netlists | release run, `make power-down` |
| Memory BIST on the final netlist | March C- passes, a stuck cell fails it | pass, and the stuck cell sets FAIL_A and FAIL_B | release run, `make bist-netlist`, `make bist-netlist-faults` |
| Release 1.1 top, sign-off | SIGNOFF PASS in `func`, `tiles_off`, `shift` | 30 checks; setup +8.8 ps at SS, hold +6.3 ps at FF (SRAM path, estimate), port window 40.2 of 58.8 ps, 94.00 mW and VDD 1.58% (estimates) | `runs/dtf_top_holdoff.rst`, ECO sign-off |
| Release 1.1 ECO | no start cell moved; cells and nets within the plan's bounds | 0 moved, 109 cells added (at most 109), 797 nets routed again (at most 900) | `runs/dtf_top_holdoff.rst`, sign-off `frozen` and `goals` |
| Release 1.1 bench and mutants | every run passes; flush latency 7 and 11; 8 snapshots a cycle | 16 of 16, latency 7 and 11 with the holdoff cases in `+test=latency`, 8.0; mutants 28 of 30 and 19 of 20, no survivor in the new logic | `runs/dtf_top_holdoff.rst`, ECO sign-off |

The top's clock reaches its port registers 0.92 ns after the clock pin at
SS on average (0.70 ns at TT, 0.57 ns at FF), and the tile's own tree adds
0.25 ns at SS (release run). Synthesized, less buffers and ties, the eight
tiles and the top's own logic hold 229,949 cells (release run, sign-off
`levels`).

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
| `make holdoff-final`, `make holdoff-handoff` | release 1.1's top: the patched sources and synthesis, the ECO on the released top's `6_final.odb` once its sign-off passed, the released timing stages, GDS and views (top flow variant `holdoff`) |
| `make holdoff-checks`, `make holdoff-faults` | the project's own checks on release 1.1's netlist and database, and their faults on the ECO's cells |
| `make handoff-1.0` | the hand-off folder with release 1.0's top, under `build/handoff-1.0` (`make handoff` takes release 1.1's) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each (the tile's beside the top's flow), then release 1.1's ECO stage and its sign-off, the hand-off folder, and the project's own checks on both releases; release 1.0 alone took 318 minutes on 15 cores in the release run, 187 minutes on the 15-core machine that replaced it |

## Documents

- `doc/release_1.1.rst`, `doc/release_1.0.rst`: the release notes, with each level's result and the open items
- `eco/flush_holdoff/`: release 1.1's patches, holdoff logic, ECO script and stages
- `doc/plan.rst`: sizes, floorplan, clocking, power and test, with their derivation
- `doc/interface.rst`: ports, timing, ring frames, power states, resets and the outcome where requests meet
- `doc/register_map.rst`: the ring register map of the top and the tiles
- `doc/integration.rst`: placement, supplies, clocks, port budgets and test for the chip team
- `doc/design_review.rst`: the review of the plan, with fixes and covering runs
- `upf/dtf_top.upf`: power intent
- `runs/runs.rst`: the table of runs, with one record per run

## Status

**Release 1.1 is commit ed68d92.** One `make signoff` from a clean
checkout of ed68d92 with an empty `build/` (23 December 2026, 266 minutes on
15 cores, 0 failed steps; record `runs/release_1.1.rst`) built release 1.0
at both levels, signed off the tile (SIGNOFF PASS, 28 checks) and the
released top (30), whose database has the SHA-256 of the repeat run's
record, then ran the ECO stage (109 cells added, 0 moved, 792 nets routed
again) and its sign-off, SIGNOFF PASS with 31 checks in `func`,
`tiles_off` and `shift`, `equiv` and `frozen` included, and the project's
own checks on both releases with all planted faults caught. All three
configurations then passed `--release` on that build. Its sign-off figures
equal those of the earlier whole-target run (`runs/dtf_top_holdoff.rst`).

Closed: the specification, model, RTL and bench at full size (the RTL is
frozen), both levels routed to GDS and signed off, and release 1.0.
`signoff/pending` is empty, and each level's sign-off command also passed
with `--release` on the release run's build. `runs/signoff.csv` holds the
release run's figures (written with `--record`).

The release was built again by `make signoff` from a clean checkout of
458f5fc, whose design inputs are those of 9cbeec0, on the machine that
replaced the release run's. It ended after 187 minutes with 0 failed steps,
the same verdicts and the same figures, and both levels passed `--release`
again (record `runs/dtf_release_repeat.rst`, with SHA-256 sums of the
hand-off databases, netlists and views for later rebuilds).

The release run started from a clean checkout of 9cbeec0 with an empty
`build/` at 01:08 UTC on 22 December 2026 and ended at 06:26 UTC after 318
minutes with 0 failed steps, at fixed thread counts (tile flow 8, top flow
10, the tile's sign-off run 4 jobs beside the top's flow, the top's 12 after
it). Its databases, netlists and views at both levels are equal byte for
byte to those of the previous clean run at 512b2a5 (record
`runs/dtf_top_window.rst`), and so are its sign-off figures.

Open items, each with its figure, are listed in the release note. In short:

- The SRAMs have a typical-only view. The top's power (93.98 mW), its VDD
  and VSS drops, and timing on SRAM paths (the top's worst hold, +10.3 ps
  at FF) are estimates.
- The thinnest margins are the tile's setup at SS (+1.8 ps), its slew at FF
  (319.7 of 320 ps) and flat hold at FF (+5 ps).
- No power-aware tool on this machine reads the UPF. OpenROAD's `read_upf`
  refuses most of it (`doc/integration.rst`, Power intent).
- Release 1.1's worst hold at FF is +6.3 ps, on the same SRAM data path
  as 1.0's +10.3 ps (an estimate, record `runs/dtf_top_holdoff.rst`).
- `duplicates` lists the ECO's neighbour and routing block
  (`eco/flush_holdoff/eco.tcl`) beside the released hold stage's
  (`flow/dtf_top/eco_hold.tcl`). They were not merged, because a change to
  the released stage's script would rebuild release 1.0's top from the hold
  stage on.
- Four mutants survive, because no test at the ports was found for them.
  `line_control` reset to 1 in the ring node is only used ANDed with a
  register that resets to 0 in the same stage. A slot written every cycle
  in either of the ring node's two FIFOs matters only with all four entries
  full while the reader can read, which the ring's frame rates never allow.
  The tile's ring stop taking every idle word as valid is ignored by the
  top between frames.

Earlier clean runs of `make signoff` are recorded in `runs/dtf_top_views.rst`
(fc2a1ec), `runs/dtf_top_eco.rst` (2acb382) and `runs/dtf_top_window.rst`
(512b2a5). Three faults of the timing views and of flat timing were found
and fixed on the way (`runs/dtf_top_views.rst`).
