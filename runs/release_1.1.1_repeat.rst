Release 1.1.1 from an empty build
=================================

This run is ``make signoff`` from a clean checkout of commit 112230d with an
empty ``build/`` (a link to a new folder), started at 05:01:52 UTC on 25
December 2026 on this machine's 15 cores at the Makefile's fixed thread
counts: tile flow 8, each top flow 10 with release 1.0's top and the new top
side by side, the tile's sign-off run 4 jobs beside them, each top's
sign-off run 12 after them. Commit 112230d differs from 7891c8e in the
Makefiles only: each call of the flow's make runs one job at a time, and the
target signs off all three tops. Log: the run's console output (not
committed).

Timeline
--------

From the run's log and the times of its stage outputs and reports:

.. list-table::
   :header-rows: 1

   * - UTC
     - Step
   * - 05:02
     - tile flow from synthesis
   * - 06:01, 06:02
     - tile GDS, tile views (one corner a session)
   * - 06:02 to 06:33
     - tile sign-off run, ``SIGNOFF PASS dtf_tile: 28 passed; not
       applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - 06:02 to 07:02
     - release 1.0's top and the new top side by side, from synthesis to
       GDS (06:59 and 07:00) and views (07:00 and 07:02)
   * - 07:02 to 07:21
     - release 1.0's top's sign-off run, ``SIGNOFF PASS dtf_top: 30
       passed; not applicable: frozen, antenna, rebuilt, faults``
   * - 07:21 to 07:43
     - release 1.1's ECO: ``PASS start: the released top's sign-off passed
       on this database with its record check``, then ``ECO: 109 cells
       added and 792 nets routed again, 0 start cells moved``, Vt-swap and
       clock-window sessions, GDS and views
   * - 07:43 to 08:01
     - release 1.1's top's sign-off run, ``SIGNOFF PASS dtf_top_holdoff: 31
       passed; not applicable: antenna, rebuilt, faults``
   * - 08:01 to 08:18
     - new top's sign-off run, ``SIGNOFF PASS dtf_top_answer: 31 passed;
       not applicable: antenna, rebuilt, faults``
   * - 08:18
     - hand-off folder, ``build/handoff: 25 of 25 files, 0 missing or
       empty``
   * - 08:18 to 08:46
     - ``make answer-checks``, then ``make answer-faults``
   * - 08:46
     - end of the target, 224 minutes (``real 224m6.974s``), ``0 sign-off
       steps failed``, exit status 0

Sign-off
--------

Each run's ``record`` check passed (tile 17 of 17, each top 18 of 18
figures within their bounds), and the figures are those of
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power (TT)
     - Other
   * - ``dtf_tile``
     - +1.8 ps
     - +4.6 ps
     - 9.40 mW
     - 31,560 cells synthesized
   * - ``dtf_top`` (release 1.0)
     - +8.6 ps
     - +10.3 ps
     - 93.98 mW (estimate)
     - 9,866 cells synthesized
   * - ``dtf_top_holdoff`` (release 1.1)
     - +8.8 ps
     - +6.3 ps (estimate, SRAM path)
     - 94.00 mW (estimate)
     - goals 5 of 5, equiv and frozen pass
   * - ``dtf_top_answer`` (release 1.1.1)
     - +43.5 ps
     - +7.4 ps
     - 94.05 mW (estimate)
     - goals 5 of 5, equiv and frozen pass, 10,136 cells synthesized

In the new top's ``mutants`` check, four mutants of the sample survived, the
four that ``doc/release_1.1.1.rst`` lists (the two FIFOs' ``write_accept``
in their clear loops, the condition pipeline's reset bit 1, the ring node's
``line_control`` reset).

Hand-off and own checks
-----------------------

``make handoff`` collected 25 of 25 files. Of the files that hold no time
stamp, the tile's database, netlist, LEF and Liberty and release 1.0's top's
database (``907852a6...``), netlist, LEF and Liberty have the SHA-256 sums
that ``runs/dtf_release_repeat.rst`` records. The new top's ``6_final.odb``
has SHA-256 ``7663868506f6662b...``; the build of ``runs/release_1.1.1.rst``
is gone, so it was compared with that run by figures only.

``make answer-checks`` on the tile's and the new top's final netlists and
databases::

    PASS ir_peak       VDD_TRIG 1.304%, VDD 1.974%, VSS 1.904% at 1.25 times peak (VDD and VSS estimates)
    PASS floorplan     tile 54.0%; top 9.20:1, 7 channels of 9.83 um, keep-outs, 368 and 1136 ports on their edges, 120 of 19284 cells SLVT (0.6%)
    PASS scan_shift    tile 8 chains of 517 flops; top chains 0 to 6 of 4311 flops, chain 7 of 4304, chain 8 of 457
    PASS xprop, bist, power_down (four runs: signature loads of tiles 0 and 7, traffic, fault)
    PASS setup_slow WNS 0.053 ns, hold_slow 0.021 ns, setup_fast 0.340 ns, hold_fast 0.005 ns (flat)

``make answer-faults`` caught all 31 planted faults: 4 of ``make ir-peak``,
the floorplan faults of the tile (5, its good database passing 9 targets)
and of the top (8, its good database passing 25), and the netlist checks'
faults (scan shift, four-state, power-down, memory BIST and flat timing).

Not run in this target: the project's own checks on release 1.0's and
release 1.1's tops (``make holdoff-checks`` and the checks with their
default variables), and ``--release``. No tool read the UPF, since none on
this machine takes it whole, and the SRAMs have no slow or fast view.
