Release 1.1.1 run
=================

This run is ``make signoff`` from a clean checkout of commit 72c1a6c,
started at 03:59 UTC on 24 December 2026 on this machine's 15 cores at the
Makefile's fixed thread counts. Its ``build/`` was not empty: it is the
folder in which, earlier the same day and from an empty start, the tile
and release 1.0's top were built from commit c1caee2 (00:51 to 02:50 UTC)
and the new top from commit 4392b7f (``make answer-handoff``, 02:14 to
03:10 UTC, record ``dtf_top_answer``). The tile's, release 1.0's top's and
the new top's inputs are the same at 72c1a6c, so every flow stage was kept by
its content stamp, and the run made the sign-off runs, the hand-off and the
project's checks afresh. Log: the run's console output (not committed).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - UTC
     - Step
   * - 03:59
     - every stage of the tile, release 1.0's top and the new top:
       ``inputs unchanged, kept``
   * - 03:59 to 04:26
     - tile sign-off, ``SIGNOFF PASS dtf_tile: 28 passed; not applicable:
       frozen, macros, antenna, rebuilt, levels, faults``
   * - 04:26 to 04:49
     - new top's sign-off, ``SIGNOFF PASS dtf_top_answer: 31 passed; not
       applicable: antenna, rebuilt, faults``
   * - 04:49
     - hand-off folder, ``build/handoff: 25 of 25 files, 0 missing or
       empty``
   * - 04:50 to 05:16
     - ``make answer-checks``
   * - 05:16 to 05:27
     - ``make answer-faults``
   * - 05:27
     - end of the target, 88 minutes (``real 88m20.670s``), ``0 sign-off
       steps failed``, exit status 0

Sign-off
--------

The new top's figures equal those of the ``--record`` run in
``runs/dtf_top_answer.rst`` (``record``: 16 of 16 figures within their
bounds), and its goals, which that run did not yet have, pass::

    goals   power_mw 94.049 (at most 94.5), setup_slack_ns 0.04354 (at least 0.0088), hold_slack_ns 0.007411 (at least 0.0063)
    frozen  ports, pins, pin_order, outline: 0 changes
    equiv   1858 of 1858 registers' next states proved equal to the synthesised netlist

The tile's figures equal those of the release run (setup +1.8 ps, hold
+4.6 ps, 9.40 mW).

On the same build and checkout, ``signoff run signoff/dtf_top_answer.toml
--release -j 12`` with its own output folder (05:30 to 05:56 UTC) ended in
``SIGNOFF PASS dtf_top_answer: 31 passed; not applicable: antenna, rebuilt,
faults``. The tile's ``--release`` was not run again here; it passed on the
same tile inputs in the runs of release 1.0 and 1.1.

Own checks
----------

On the tile's and the new top's final netlists and databases::

    PASS ir_peak       VDD_TRIG 1.304%, VDD 1.974%, VSS 1.904% at 1.25 times peak (VDD and VSS estimates)
    PASS floorplan     tile 54.0%; top 9.20:1, 7 channels of 9.83 um, keep-outs, 368 of 368 ports on their edge, 120 of 19284 cells SLVT (0.6%)
    PASS scan_shift    tile 8 chains of 517 flops; top chains 0 to 6 of 4311 flops, chain 7 of 4304, chain 8 of 457
    PASS xprop, bist, power_down (four runs: signature loads of tiles 0 and 7, traffic, fault)
    PASS setup_slow WNS 0.053 ns, hold_slow 0.021 ns, setup_fast 0.340 ns, hold_fast 0.005 ns (flat)

``make answer-faults`` caught every planted fault: 4 of ``make ir-peak``,
the floorplan faults of the tile (5, its good database passing 9
targets) and of the top (8, its good database passing 25), and the netlist
checks' faults (scan shift, four-state, power-down, memory BIST and flat
timing), 31 caught lines in all.

Not run in this target: release 1.0's top's and release 1.1's top's
sign-off and checks, which ``make signoff`` did not hold at 72c1a6c (it
signs off both tops again from commit 112230d on). No tool read the UPF,
since none on this machine takes it whole, and the SRAMs have no slow or fast view.
