Release 1.1: flush holdoff ECO on the released top
==================================================

Release 1.1 adds ``REC_HOLDOFF`` and ``REVISION`` to the released top as an
ECO on its routed database (Jackrabbit-DTF implementation plan, Release
1.1). These runs were made on the ``build/`` of the clean ``make signoff``
at 458f5fc (record ``dtf_release_repeat``), whose release 1.0 stages
``make`` kept by their content stamps. The released top's database there
has the SHA-256 that the release record gives (``907852a6...a31be18``), and
the released top's own sign-off passed on it again in this session with its
record check (``SIGNOFF PASS dtf_top: 30 passed``, the figures of
``runs/signoff.csv``).

Change list
-----------

The patched synthesis (``make holdoff-synth``, 19 s) gives the same register
names as the released one, plus the sixteen new registers:

- ``u_recovery.holdoff_q[0..7]$_SDFFE_PN0P_``, the holdoff counter,
- ``u_top_regs.rec_holdoff[0..7]$_SDFFE_PN0P_``, the ``REC_HOLDOFF`` register.

The only other difference in register names is a merged pair, the request
FIFO's ``write_gray[2]``, which the patched synthesis names
``write_binary[2]``; the final netlist keeps the released name and
``equiv`` matched it. The holdoff logic (``holdoff_logic.v``) synthesised on
its own to 93 cells (8.59 um2, LVT, 23 of them inverters on the registers'
QN outputs).

Edit of the database
--------------------

``eco/flush_holdoff/eco.tcl`` on the released ``6_final.odb``, 8 threads::

    [INFO FLW-1105] ECO: 48 clock nets drive port registers.
    [INFO FLW-1107] ECO: leaf clknet_3_4__leaf_clock_zone_west_1_1_0_out (15 pins), scan point before u_recovery.enable\[55\]$_SDFFE_PN0P_.
    [INFO FLW-1109] ECO: reset from _07180_ (11 pins).
    [INFO FLW-1113] ECO: 109 cells added, 93 of them logic.
    [INFO FLW-1116] ECO: 376 cells beside the new ones, 0 named pins; 792 nets routed again.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:02:22, elapsed time = 00:19:16, ...
    [INFO FLW-1118] ECO: 109 cells added and 792 nets routed again, 0 start cells moved.

- The new cells lie between x 102 and 123 um, y 58 and 68 um, west of
  ``u_sram_a`` (orange in ``runs/dtf_top_holdoff.png``).
- The leaf had 14 registers of ``u_recovery`` and now has 30. None of its
  registers is a port register, so the port registers' clock window does
  not depend on it.
- The sixteen flops sit before ``u_recovery.enable[55]`` in its chain.
- The detailed router took five iterations (1,209, then 166, 1 and 0
  violations) and stopped on no pin (no DRT-1231), so no net had to be
  named for a second session.
- This session was started by hand with the committed script and the
  settings of ``make holdoff-edit`` (8 threads), and its database was then
  taken as that stage's output with the stage's content stamp written for
  it, which saved a second 20-minute routing run. ``make`` reran no edit
  afterwards.

Timing in place
---------------

The released Vt-swap rounds (``flow/dtf_top/eco.tcl``, rounds clocks, setup,
hold, slew, report) on the edited database::

    [INFO FLW-0960] clocks with 0 swaps: setup 8.8 ps at slow, hold 6.3 ps at fast, 35.7 ps at slow.
    [INFO FLW-0969] Clocks: 1 leaf drivers over 55 ps, 0 faster.
    [INFO FLW-0961] Setup: 0 endpoints under 5 ps, 0 cells faster.
    [INFO FLW-0962] Hold: 0 endpoints under 3 ps, 0 cells slower.
    [INFO FLW-0963] Slew: 19 pins over 300 ps, 3 drivers faster.
    [INFO FLW-0965] 3 cells swapped, 0 pins over 320 ps or their tile limit of 80 ps.

The three swaps are ``u_ring_node.reg_write`` (RVT to LVT), whose output now
also drives the ``REC_HOLDOFF`` write decode, and two repeaters, ``wire1569``
and ``wire1497`` (LVT to SLVT). The released clock-window sessions made no
swap, and the furthest port register stayed ``u_control_pipe.position_rst_n[4]``::

    [INFO FLW-0999] slow with 0 clock swaps: setup 8.8 ps, hold 35.7 ps; fab_clk 79 registers, mean 914.7 ps, window 58.8 ps, furthest u_control_pipe.position_rst_n[4]$_DFF_P_ at +44.0 ps; ...

Sign-off of the ECO
-------------------

``signoff run signoff/dtf_top_holdoff.toml --record -j 8`` on the variant's
``6_final.odb`` and GDS: ``SIGNOFF PASS dtf_top_holdoff: 30 passed; not
applicable: antenna, rebuilt, faults, record``. ``record`` wrote the
configuration's 16 figures to ``runs/signoff.csv`` in that run. An earlier
whole run of the same database failed ``frozen`` (a filler exception that
matched nothing, since the placement keep does not count fillers, now
removed) and errored on ``power``, ``ir`` and ``levels``, which ran before the
tile's sign-off run beside it had written its report; every other check
passed.

.. list-table:: Released top and release 1.1's top, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.0 (``dtf_top``)
     - 1.1 (``dtf_top_holdoff``)
   * - setup at SS, ``func``
     - +8.6 ps
     - +8.8 ps, ``u_control_pipe.isolate_q[3]`` to ``u_tile_4/scan_in[1]``
   * - hold at FF
     - +10.3 ps
     - +6.3 ps, the same SRAM path (``u_capture.entry_link_q[15]`` to
       ``u_sram_b`` ``wd_in[47]``), typical-only view (estimate)
   * - ``flush_req`` output setup at SS
     - not quoted
     - +287 ps
   * - port registers' window at SS
     - 40.7 ps
     - 40.2 ps of 58.8 ps
   * - clock slew at TT
     - 55.1 ps
     - 55.1 ps of 60 ps
   * - power at TT (estimate)
     - 93.98 mW
     - 94.00 mW
   * - static drop VDD, VDD_TRIG, VSS (VDD and VSS estimates)
     - 1.58%, 0.74%, 1.29%
     - 1.58%, 0.74%, 1.29%
   * - registers, placed cells
     - 1,806, 18,978
     - 1,822, 19,087
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20, no survivor in the new logic
   * - ``frozen``
     - not applicable
     - ports, pins, pin order, outline and placement unchanged; 109 cells
       added, 0 moved, 0 removed, 3 resized, 797 nets routed again

The worst hold path is the released one, and none of its nets is among
those the ECO routed again. In 1.1 its data arrives 2.7 ps earlier, from
``entry_link_q[15]/QN`` to ``hold6629`` (x 151 um, 30 um east of the new
cells), and the SRAM's clock 1.3 ps later on the west register tree, which
now also feeds the sixteen new flops. We did not trace the data side
further. The joined register-bus nets, routed again whole, reach
``u_top_regs`` near x 150 um, and a change in coupling to them is the
likely cause. The path stays above 0 in every mode and corner, and its
figure rests on the SRAM's typical-only view.

The whole target
----------------

``make signoff SIGNOFF_TILE_JOBS=12`` then ran in the same build, at the
flow and design inputs of c069fe5, from 02:26 UTC on 23 December 2026. The
tile's sign-off took 12 jobs, since the top's flow beside it was kept by its
stamps. Release 1.0's stages and the ECO's stages were all kept.

.. list-table::
   :header-rows: 1

   * - UTC
     - Step
     - Result
   * - 02:27 to 02:47
     - tile's sign-off
     - ``SIGNOFF PASS dtf_tile: 28 passed``
   * - 02:47 to 03:09
     - released top's sign-off on the rebuilt database
     - ``SIGNOFF PASS dtf_top: 30 passed``, record check 18 of 18
   * - 03:09
     - start check, ECO stages kept
     - ``PASS start``, SHA-256 equal to the repeat run's record
   * - 03:09 to 03:29
     - ECO's sign-off
     - ``SIGNOFF PASS dtf_top_holdoff: 31 passed``, record check 17 of 17,
       the figures of the table above
   * - 03:29 to 04:00
     - hand-off (25 of 25 files, release 1.1's top), ``make ir-peak``,
       floorplan checks and release 1.0's netlist checks, each with its
       planted faults
     - all pass, all faults caught
   * - 04:00
     - start check's planted faults
     - 3 of 3 caught
   * - 04:00 to 04:29
     - ``make holdoff-checks``
     - all pass (below)
   * - 04:29 to 04:50
     - ``make holdoff-faults``
     - both caught: a holdoff register left a plain flop fails the chain
       check, and an open counter input leaves ``flush_req`` unknown in
       the power-down load run
   * - 04:50
     - end of the target, 143 minutes
     - ``0 sign-off steps failed``

.. list-table:: Project checks on release 1.1's top with release 1.0's tile
   :header-rows: 1

   * - Check
     - Result
   * - scan chains against 1.0
     - 1,822 of 1,822 registers scan flops, the 16 holdoff registers on
       chain 2 (169 to 185 own flops)
   * - scan shift
     - 9 chains pass, chain 2 over 4,321 flops
   * - flat timing, eight tile netlists and SPEF
     - setup +28 ps at SS and +331 ps at FF, hold +23 ps at SS and +5 ps at FF
   * - static drop at 1.25 times peak, tile and top added
     - VDD_TRIG 1.30%, VDD 1.98%, VSS 1.90% against 3% (VDD and VSS
       estimates)
   * - floorplan
     - pass (9.83 um channels, 9.20:1, keep-outs)
   * - four-state, memory BIST
     - pass
   * - power-down (four runs)
     - pass: full signature loads of tiles 0 and 7, power-down under ring
       traffic, fall of ``trig_pwr_good``

Release bars
------------

On the same build, after the whole target, the ECO configuration's
sign-off ran again with ``--release`` in a folder of its own (05:16 to
06:19 UTC on 23 December, beside another run)::

    signoff run signoff/dtf_top_holdoff.toml --release -j 4 --out build/signoff_release/dtf_top_holdoff
    SIGNOFF PASS dtf_top_holdoff: 31 passed; not applicable: antenna, rebuilt, faults

Its 114 figures equal those of the run above but for the RTL simulation's
run time (setup +8.842 ps at SS, hold +6.287 ps at
FF, 94.002 mW).

Clean checkout
--------------

``make signoff`` from a clean checkout of ed68d92 with an empty ``build/``
then rebuilt both releases and passed, with the same figures and an ECO
database equal byte for byte to this run's (record ``runs/release_1.1.rst``).
The first try of the whole target in this build ran the top's sign-off runs
beside the tile's, which had emptied its folder, so ``power``, ``ir`` and
``levels`` found no tile report and both top runs failed. The target now
waits for the tile's run first, and the run above is the second try.
