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

![Routed top strip of release 1.1.1](runs/dtf_top_answer_route.png)

The design that is handed off is **release 1.1.1** (release note
`doc/release_1.1.1.rst`): release 1.1's function with the ring answer mend,
so that a frame on the chip ring comes back with `ACCEPTED` set exactly when
the fabric executed it, also around a power fault. Its top is laid out again
from release 1.1's sources with the mend by the released top flow, with
release 1.0's west pins, beside release 1.0's tile, and both levels end in
SIGNOFF PASS: the tile (`signoff/dtf_tile.toml`, 28 checks) and the top
(`signoff/dtf_top_answer.toml`, 30 checks in `func`, `tiles_off` and
`shift`, `equiv` and `frozen` included). The figures below come from the
whole-target run of `runs/release_1.1.1_repeat.rst` (from an empty
`build/`), which equal those of `runs/release_1.1.1.rst`, unless a row names
another.

Earlier releases stay in the tree. **Release 1.0** is commit 9cbeec0
(release note `doc/release_1.0.rst`), and its `rtl/`, `model/`, `tb/` and
`design.json` are locked as released. **Release 1.1** is commit ed68d92
(`doc/release_1.1.rst`): the flush holdoff (`REC_HOLDOFF` at 0x030,
`REVISION` at 0x002) as an ECO on release 1.0's routed top, with its patches
in `eco/flush_holdoff/`. Release 1.1.1's sources are release 1.1's patches
with those of `eco/ring_answer/` on top. `make signoff` builds and signs
off the tops of all three releases, whose figures `runs/signoff.csv`
records: release 1.0's (`signoff/dtf_top.toml`), release 1.1's ECO on it
(`make holdoff-final`, `signoff/dtf_top_holdoff.toml`, as at ed68d92) and
release 1.1.1's.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup at SS, routed | met, 1.176 ns less 35 ps, 5% OCV | +1.8 ps | tile sign-off `slack` |
| Tile hold at FF, routed | met, 8 ps uncertainty | +4.6 ps | tile sign-off |
| Tile slew | 320 ps | 319.7 ps at FF, after the slew ECO (`runs/dtf_tile_signoff.rst`) | tile sign-off `electrical` |
| Top setup at SS, routed | met | +43.5 ps, met in every mode and corner | top sign-off `slack` |
| Top hold at FF, routed | met | +7.4 ps, met in every mode and corner, after the hold stage's 646 buffers | top sign-off |
| Top slew | 320 ps | met, worst 300.3 ps at SS, with 3 band repeaters from the hold stage | top sign-off `electrical` |
| Top clock slew at TT | 60 ps | 47.3 ps at worst | top sign-off `clocks` |
| Tile inputs' transition at the top | 80 ps, the tile view's limit | met at every pin | top sign-off `electrical` |
| Port registers against the mean arrival | within 58.8 ps | 24.7 ps at SS, 22.5 ps at TT, 19.3 ps at FF, on `u_recovery.flush_req`, with no clock-window swap | top sign-off `clocks` |
| Flat timing, top with eight tile netlists and SPEF | met | setup +53 ps at SS and +340 ps at FF; hold +21 ps at SS and +5 ps at FF | `make answer-checks` |
| Top placed setup at SS | within 59 ps | +94.7 ps on release 1.0's top (-1,235.7 ps before the control pipeline) | `runs/dtf_top_pipe.rst`, `runs/dtf_top_place.rst` |
| Product terms | 12 to 24, nearest 26,000 cells | 12 (27,630 cells less buffers and ties) | `runs/dtf_tile_synth.rst`; tile sign-off `size` |
| Tile utilization | 54% | 54.0% placed, 56.6% routed | `make check-floorplan` and sign-off figures |
| Die area | tile at most 8,330 um2, top at most 100,000 um2 | 8,328 um2 (91.26 um square), 99,951 um2 (959.04 x 104.22 um) | sign-off `goals` |
| Channels | at most 10 um | 9.83 um | `make check-floorplan` |
| Aspect ratio | about 10:1 | 9.2:1 | `make check-floorplan` |
| SLVT share | at most 25% a level | tile 0.0% of its placed cells (0.55% of the final netlist, release run), top 0.6% (120 of 19,284 cells) | `make check-floorplan`; release run for the tile's final netlist |
| Static IR drop at the sustained workload's power | tile 0.4%, top 2.0% | tile 0.30% at 9.40 mW; top VDD_TRIG 0.74%, VDD 1.58%, VSS 1.29% at 94.05 mW; VDD, VSS and the top's power are estimates (SRAM power from its typical-only view and the 3 mW budget) | sign-off `ir` |
| Static IR drop at 1.25 times peak, tile and top added | 3% | VDD_TRIG 1.30%, VDD 1.97%, VSS 1.90% (VDD and VSS estimates) | `make ir-peak` in `make answer-checks` |
| Tile DRC and LVS | no class beyond a stock block's | pass | tile sign-off `drc`, `lvs` |
| Top DRC, LVS and routing | no class beyond a stock block's, no router marker | pass | top sign-off `drc`, `lvs`, `routing` |
| Top abstract | release 1.0's ports, pins, pin order and outline | 0 changes | top sign-off `frozen` |
| Throughput | 8 snapshots a cycle | 8.0 | bench `+test=workload` |
| Flush latency | 7 cycles local, 11 far-end | 7 and 11 | bench `+test=latency` |
| `ACCEPTED` exactly when executed | Interface specification, Chip ring | every frame of the fault, quiesce and reset sweeps, at 1.176, 1.88 and 2.0 ns; the cases fail on release 1.1 | bench `+test=power`, `+test=registers`, `+test=resets` (`runs/dtf_top_answer.rst`) |
| Mutants | 26 of 30, 14 of 20 | top 27 of 30 and 19 of 20, tile 30 of 30 and 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, tile 100% and 100% | sign-off `coverage` |
| Scan shift on the final netlists | every chain flushes | pass at both levels, top chains of 4,311 (0 to 6), 4,304 (7) and 457 (8) flops | `make answer-checks` |
| Four-state simulation of the final top | control outputs known after reset | pass | `make answer-checks` |
| Power-down simulation | every top output known, clamps closed, ring bypassed, full signature load | pass on the final netlists | `make answer-checks` |
| Memory BIST on the final netlist | March C- passes, a stuck cell fails it | pass, and the stuck cell sets FAIL_A and FAIL_B | `make answer-checks`, `make answer-faults` |

The top's clock reaches its port registers 0.916 ns after the clock pin at
SS on average (0.697 ns at TT, 0.566 ns at FF), and the tile's own tree adds
0.25 ns at SS. The new top's synthesis, less buffers and ties, holds 9,103
cells (sign-off `size`).

## Tools

The project needs the machine's installed sign-off command `signoff` (only
its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD
and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog
and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` (also `make test`) | the test command and landing checks: bench, coverage and mutants of both levels, the bench of the top that is handed off, the tile through global placement, early sign-off of both levels, floorplan checks |
| `make tile-final`, `make top-final` | release 1.0's tile and top to GDS under `build/`, each stage redone only when its inputs' content changes |
| `make answer-src`, `make answer-final`, `make answer-handoff` | release 1.1.1: release 1.1's sources with the ring answer mend in `build/ring_answer/src`, and its top laid out by the released top flow in `build/dtf_top_answer`, with release 1.0's west pins, then its views |
| `make handoff` | the tile's and release 1.1.1's top's databases, GDS, LEF, Liberty at three corners, netlists, SPEF and SDC by mode, with the UPF, collected under `build/handoff` with a manifest (`make handoff-1.1` and `make handoff-1.0` collect the earlier tops) |
| `make answer-checks`, `make answer-faults` | scan shift, four-state, power-down and memory BIST simulations, flat timing, static drop at 1.25 times peak and the floorplan checks on the hand-off netlists and databases, and each check's planted faults |
| `make holdoff-final`, `make holdoff-checks` | release 1.1's top, the ECO on release 1.0's routed top as at ed68d92, and its checks (`make signoff` builds the top and signs it off, but does not run these checks) |
| `make signoff` | the tile and the tops from a clean checkout to GDS (release 1.0's top and release 1.1.1's side by side, then release 1.1's ECO on release 1.0's), the sign-off command on the tile (beside the tops' flows) and on each of the three tops, the hand-off folder, and the project's checks on release 1.1.1 with their faults |

## Documents

- `doc/release_1.1.1.rst`, `doc/release_1.1.rst`, `doc/release_1.0.rst`: the release notes, with each level's result and the open items
- `eco/ring_answer/`: release 1.1.1's patches, released pin places and stages
- `eco/flush_holdoff/`: release 1.1's patches, holdoff logic, ECO script and stages
- `doc/plan.rst`: sizes, floorplan, clocking, power and test, with their derivation
- `doc/interface.rst`: ports, timing, ring frames, power states, resets and the outcome where requests meet
- `doc/register_map.rst`: the ring register map of the top and the tiles
- `doc/integration.rst`: placement, supplies, clocks, port budgets and test for the chip team
- `doc/design_review.rst`: the review of the plan and of later changes, with fixes and covering runs
- `upf/dtf_top.upf`: power intent
- `runs/runs.rst`: the table of runs, with one record per run

## Status

**Release 1.1.1 is signed off.** One `make signoff` from a clean checkout
of 112230d with an empty `build/` (25 December 2026, 224 minutes, 0 failed
steps; record `runs/release_1.1.1_repeat.rst`) built the tile, release
1.0's top and the new top from synthesis and release 1.1's ECO on release
1.0's top, and ended in SIGNOFF PASS on
the tile (28 checks), release 1.0's top (30), release 1.1's top (31) and
the new top (31 in `func`, `tiles_off` and `shift`, `equiv`, `frozen` and
the goals included), each with its record check against
`runs/signoff.csv`. It collected the hand-off folder (25 of 25 files), and
ran the project's own checks on the tile's and the new top's final
netlists and databases with all 31 planted faults caught. The tile's and
release 1.0's top's databases, netlists, LEF and Liberty are byte-equal to
release 1.0's repeat run. The new top's sign-off passed with `--release`
on the build of `runs/release_1.1.1.rst`; it was not run again on this
build. CI (`.ci/run`) passed on 112230d in a fresh clone with an empty HOME
(11 passed, 0 failed); later commits change documents only.
`signoff/pending` is empty.

The ring answer mend and its layout are recorded in
`runs/dtf_top_answer.rst`: the bench cases that showed both faults on
release 1.1, the mend, the new top's flow beside release 1.0's, and its
sign-off. The runs of releases 1.0 and 1.1 are in `runs/dtf_release.rst`,
`runs/dtf_release_repeat.rst`, `runs/dtf_top_holdoff.rst` and
`runs/release_1.1.rst`.

Open items, each with its figure, are listed in the release notes. In short:

- The SRAMs have a typical-only view. The top's power (94.05 mW) and its
  VDD and VSS drops are estimates.
- The thinnest margins are the tile's setup at SS (+1.8 ps), its slew at FF
  (319.7 of 320 ps) and flat hold at FF (+5 ps).
- No power-aware tool on this machine reads the UPF. OpenROAD's `read_upf`
  refuses most of it (`doc/integration.rst`, Power intent).
- `REVISION` reads 0x11 in release 1.1.1 as in release 1.1.
- `duplicates` lists the ECO's neighbour and routing block
  (`eco/flush_holdoff/eco.tcl`) beside the released hold stage's
  (`flow/dtf_top/eco_hold.tcl`). They were not merged, because a change to
  the released stage's script would rebuild release 1.0's top from the hold
  stage on. It also pairs the copy-and-patch recipes of `answer-src` and
  `holdoff-src`, which copy from different sources.
- Five mutants survive, because no test at the ports was found for them:
  in the top's sample, `line_control` reset to 1 in the ring node (only
  used ANDed with a register that resets to 0 in the same stage), a slot
  written every cycle in either of the ring node's two FIFOs (it matters
  only with all four entries full while the reader can read, which the
  ring's frame rates never allow), and bit 1 of the condition pipeline's
  first stage set in its reset (no enable or capture reads it then); in the
  tile's, the ring stop taking every idle word as valid, which the top
  ignores between frames.
