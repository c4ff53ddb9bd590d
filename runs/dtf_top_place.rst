Top placement at 1.176 ns
=========================

We placed the top with ``make top-place TOP_REV=d3b6807``, which runs
synthesis of the top's own RTL with the tile as a black box, the strip
floorplan, scan flops and chains, global and detailed placement, and one
round of ``repair_timing`` on the placed cells. Slack comes from ``make
top-report``, which reads the database with the functional constraints
(scan_en and scan_mode held at 0), one corner a session, with ideal clocks
and wires estimated from placement. Clock gates, scan flops, 5% derates
and 35 ps of setup uncertainty are in.

Timing-driven global placement stopped in its own rebuffering::

    [CRITICAL RSZ-2008] buffering pin input606/Y: wire step options empty

on a tap input buffer, so ``GPL_TIMING_DRIVEN`` is 0 and repair follows
detailed placement instead.

The first placed top, with the tile's first views (96.2 um square), missed
by 2.5 ns, and by 1.3 ns after repair. Every failing path but one starts
at one of three registers at the west end and ends up to 1 mm away along
the strip (after repair)::

    -1321.9  u_power_seq.iso_q/QN -> u_tile_7/hub_west_in[*]
     -982.6  u_power_seq.iso_q/QN -> position_data_q[*]/D
     -709.5  u_power_seq.tile_rst_n/QN -> u_tile_7/tile_rst_n
     -430.0  u_fab_reset_sync.q/QN -> u_capture.timestamp_q[*]/D

The isolation register drives the 1,232 clamps of all eight tile positions,
the tile reset drives all eight tiles, and the reset synchronizer drives
the synchronous reset of every register of the top. After repair the
isolation net alone crosses the strip in over 2 ns of buffers. A signal
cannot reach the east end of a 1 mm strip within one 1.176 ns cycle at the
slow corner, so this is a fault of the RTL and not of the placement: each
of these signals needs a register stage per two or three tile positions
(a local copy of isolation, tile reset and bypass in each channel, and a
pipelined reset), with the sequencer counting the added cycles. With those
paths set aside, for diagnosis only, the one failing path left was the
32-bit capture timestamp, which the platform's adder map had built as a
ripple chain of half adders (-335 ps). With ``ADDER_MAP_FILE`` empty,
synthesis builds a lookahead adder.

The final run used the tile's second views (91.3 um square, 12 product
terms) and the RTL of d3b6807. Its failing paths are the same broadcast
paths, and nothing else fails when they are set aside::

    -1235.7  u_power_seq.iso_q/QN -> u_tile_6/hub_east_in[*]
     -694.2  u_power_seq.tile_rst_n/QN -> u_tile_7/tile_rst_n
     -638.8  u_fab_reset_sync.q/QN -> u_hub_link.west_stage_5_6_q[*]/D
     -353.0  u_power_seq.ring_bypass/QN -> position_data_q[*]/D

.. list-table::
   :header-rows: 1

   * - run
     - SS WNS (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
     - SLVT
   * - 96.2 um tile, detailed placement
     - -2478.8
     - -497771
     - 34.0
     - -1364.9
     - 6.5
     - 0.2%
   * - 96.2 um tile, after repair
     - -1321.9
     - -185013
     - 28.8
     - -904.1
     - 6.6
     - 7.0%
   * - 91.3 um tile, lookahead adders, detailed placement
     - -2127.2
     - -586316
     - 40.1
     - -1170.0
     - 6.6
     - 0.0%
   * - 91.3 um tile, after repair
     - -1235.7
     - -278412
     - 40.1
     - -824.2
     - 6.6
     - 4.2%
   * - the same, broadcast registers set aside
     - +40.3
     - 0
     - 40.1
     - not run
     - not run
     - 4.2%

The final database has 11,870 cells of 1,649 um2 besides the macros. Global
placement ended at a density overflow of 0.099, with a routability estimate
of 1.107 weighted congestion.

Not checked here: the clock tree, global routing, routed parasitics and
the shift and tiles_off modes, which sign-off times later. Hold is measured
with ideal clocks. The scan paths into and out of the tiles are not timed,
since the tile's views carry no arcs on scan_in and scan_out.
