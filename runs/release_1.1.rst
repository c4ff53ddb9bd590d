Release 1.1 run
===============

This run is ``make signoff`` from a clean checkout of commit ed68d92 with an
empty ``build/`` (a link to a new folder), started at 05:17:52 UTC on 23
December 2026 on this machine's 15 cores at the Makefile's fixed thread
counts: tile flow 8, top flow 10, the tile's sign-off run 4 jobs beside the
top's flow, the top's and the ECO's 12 after it, the ECO's edit 8. It
builds release 1.0 at both levels, signs off the tile and the released top,
then runs release 1.1's ECO stage on the released top's ``6_final.odb``,
its sign-off and the project's own checks on both releases. Commit ed68d92
differs from c069fe5, whose inputs the whole-target run of
``runs/dtf_top_holdoff.rst`` read, in the ECO edit's recipe (its stage
stamp is now written) and in documents. Log: the run's console output (not
committed).

Timeline
--------

From the run's log and the times of its stage stamps and reports:

.. list-table::
   :header-rows: 1

   * - UTC
     - Step
   * - 05:18
     - tile flow from synthesis
   * - 06:28, 06:30
     - tile GDS, tile views (one corner a session)
   * - 06:30 to 07:01
     - tile sign-off run, ``SIGNOFF PASS dtf_tile: 28 passed; not
       applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - 06:31 to 07:03
     - top flow from synthesis to the Vt-swap stage (``5_route_swap.odb``)
   * - 07:03 to 07:27
     - hold stage, clock-window stage, top GDS with the tile's merged in,
       top views
   * - 07:27 to 07:45
     - released top's sign-off run, ``SIGNOFF PASS dtf_top: 30 passed; not
       applicable: frozen, antenna, rebuilt, faults``
   * - 07:46
     - patched sources and synthesis, holdoff logic (93 cells), start
       check: ``PASS start: the released top's sign-off passed on this
       database with its record check``, SHA-256 of the start equal to the
       release record's (907852a6...)
   * - 07:46 to 08:01
     - ECO edit, one session: ``ECO: 109 cells added and 792 nets routed
       again, 0 start cells moved``, no ``DRT-1231``
   * - 08:01 to 08:09
     - Vt-swap rounds (3 swaps, slew), clock-window sessions (0 swaps), GDS
       with the tile's merged in, views
   * - 08:09 to 08:31
     - ECO's sign-off run, ``SIGNOFF PASS dtf_top_holdoff: 31 passed; not
       applicable: antenna, rebuilt, faults``
   * - 08:31 to 09:15
     - hand-off folder (25 of 25 files), ``make ir-peak``, floorplan
       checks, release 1.0's netlist checks and their planted faults
   * - 09:15 to 09:43
     - start-check faults, release 1.1's project checks and their planted
       faults
   * - 09:43
     - end of the target, 266 minutes (``real 265m35.656s``), ``0 sign-off steps failed``, exit
       status 0

Equal to earlier runs
---------------------

- The released top's ``6_final.odb`` has the SHA-256 of the repeat run's
  record (``runs/dtf_release_repeat.rst``), and so have the tile's
  database, netlist, LEF and three Liberty views and the released top's
  netlist, LEF and three Liberty views in the hand-off folders.
- The ECO's ``5_3_fillcell.odb``, ``5_route.odb``, ``6_final.odb`` and
  final netlist are equal byte for byte to those of the whole-target run
  in ``runs/dtf_top_holdoff.rst``, whose edit was made by the ECO script
  run by hand with the stage's settings. The patched synthesis differs
  only in its ``src`` attributes, which hold the build folder's path.
- Every hand-off file but the GDS and SPEF (which carry a time stamp) has
  the SHA-256 of that run's ``build/handoff/MANIFEST``.
- The three sign-off reports have the same verdicts and the same figures
  as that run's (98, 109 and 114 figures), apart from the RTL simulation's
  run time.

Sign-off
--------

Excerpt of the ECO's report (``report.json`` items)::

    dtf_top_holdoff frozen   ports, pins, pin_order, outline, placement: 0 changes
    dtf_top_holdoff frozen   cells_added 109, cells_removed 0, cells_resized 3, cells_moved 0, nets_rerouted 797
    dtf_top_holdoff goals    cells_moved 0 (at most 0), cells_added 109 (at most 109), nets_rerouted 797 (at most 900)
    dtf_top_holdoff equiv    77 of 77 outputs, 1830 of 1830 registers' next states, 1878 of 1878 macro inputs proved equal
    dtf_top_holdoff slack setup/func/SS  0.008842 ns, u_control_pipe.isolate_q[3]$_DFF_P_/QN to u_tile_4/scan_in[1]
    dtf_top_holdoff slack hold/func/FF   0.006287 ns, u_capture.entry_link_q[15]$_DFF_P_/QN to u_sram_b.u_macro/wd_in[47]
    dtf_top_holdoff slack setup tiles_off/SS 0.027748 ns, shift/SS 0.685051 ns
    dtf_top_holdoff clocks port_skew/func/SS/fab_clk 0.04017 ns (at most 0.0588), u_control_pipe.position_rst_n[4]$_DFF_P_/CLK at 0.9587, mean 0.9185
    dtf_top_holdoff clocks slew/func/TT  55.142 ps (at most 60), u_cond_pipe.stage1_q[16]$_SDFF_PN0_/CLK
    dtf_top_holdoff bench    12 runs BENCH PASS, 8.0 snapshots a cycle
    dtf_top_holdoff mutants  all 28 of 30; control 19 of 20 (survivors in dtf_async_fifo write_accept and ring node line_control)
    dtf_top_holdoff figures  power_mw=94.002 setup_slack_ns=0.008842 hold_slack_ns=0.006287

Flush latency 7 and 11 cycles is asserted in the bench's ``+test=latency``
run on the patched RTL, beside the holdoff cases, which passed. The worst
hold at FF ends at an SRAM data pin, and the power and VDD drop take the
SRAM's typical-only view, so those figures are estimates.

Release bars
------------

On the same build, from the same checkout, each configuration's sign-off
was run again with ``--release``, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/dtf_tile.toml --release -j 3`` (08:27 to
       09:01, beside the target)
     - ``SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/dtf_top.toml --release -j 4`` (08:52 to
       09:44)
     - ``SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
   * - ``signoff run signoff/dtf_top_holdoff.toml --release -j 4`` (09:13
       to 10:04)
     - ``SIGNOFF PASS dtf_top_holdoff: 31 passed; not applicable: antenna,
       rebuilt, faults``

Not run: ``--record``, since ``runs/signoff.csv`` already holds these
figures.

Own checks
----------

Release 1.0, as in the release run::

    PASS ir_peak     VDD_TRIG 1.304%, VDD 1.973%, VSS 1.902% at 1.25 times peak (VDD and VSS estimates)
    PASS floorplan   tile 54.0%, 91.26 um square; top 9.20:1, 7 channels of 9.83 um, keep-outs, pin edges
    PASS setup_slow WNS 0.021 ns, hold_slow 0.023 ns, setup_fast 0.332 ns, hold_fast 0.005 ns (flat)
    PASS scan_shift, xprop, bist, power_down: 0 failed
    planted faults of ir-peak (4), floorplan (5 tile, 8 top) and netlist checks (14): all caught

Release 1.1 (``make holdoff-checks``, ``make holdoff-faults`` and the start
check's faults)::

    PASS start faults  failed_verdict, other_database, record_failed caught
    PASS ir_peak       VDD_TRIG 1.304%, VDD 1.975%, VSS 1.902% at 1.25 times peak (VDD and VSS estimates)
    PASS holdoff_chains 1822 of 1822 registers scan flops, 16 of 16 holdoff registers on chain 2 (169 to 185 flops)
    PASS floorplan     9.20:1, 7 channels of 9.83 um, keep-outs, 131 of 19087 cells SLVT (0.7%)
    PASS xprop, bist, power_down (four runs: 1233 top cells that read tile outputs known with VDD_TRIG off)
    PASS chain_2       scan_in[2] to scan_out[2] over 4321 flops
    PASS setup_slow WNS 0.028 ns, hold_slow 0.023 ns, setup_fast 0.331 ns, hold_fast 0.005 ns (flat)
    PASS holdoff_plain caught: chain check fails on a plain flop
    PASS power_down_holdoff_open caught: flush_req unknown in the load_tile0 run

Not checked: as in the release run, no tool read the UPF, since none on this
machine takes it whole, and the SRAMs have no slow or fast view.
