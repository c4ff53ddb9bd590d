Top placement with the control pipeline
=======================================

We placed the top again with ``make top-place TOP_REV=5b57beb``, the first
RTL with ``dtf_control_pipe``. The sequencer's isolation, bypass, clock
enable and tile reset, and the synchronized reset of the west end, now
reach tile position t through t + 1 register stages, one beside each tile.
Slack comes from ``make top-report`` as before: functional constraints,
one corner a session, ideal clocks, wires estimated from placement, 5%
derates and 35 ps of setup uncertainty.

The broadcast paths of the previous run are gone. With the placer left to
itself, the top met setup by 0.9 ps at SS after one round of repair. Its
worst paths started at a pipeline stage and ended at stage 1 of the
condition transport of the same tile, through the clamps and four or five
repeaters::

    u_control_pipe.isolate_q[6] -> u_cond_pipe.stage1_q[52]   +0.9 ps
      wire1430 .. wire1426 (BUFx16f_ASAP7_75t_R)  98 to 117 ps each

Placement is not timing driven here (``GPL_TIMING_DRIVEN`` stays 0, see
the first placement), and a register between a tile and the far end of
its net costs the same wire length anywhere along the net. The placer had
put stage 1 of tile 6 about 400 um west of the tile, so the clamp path
and the long wire fell into one cycle. Once the clock tree was built,
this was the worst path of the first tree run: -111 ps after repair, with
554 failing endpoints, all in the condition transport and the links.

The cause is in the flow, not the RTL. ``pre_place.tcl`` now holds 284
registers in their channels during global placement: the control pipeline
stage of each position, stage 1 of the condition transport, the link
registers after tiles 2 and 5 and the ring position registers. Each keeps
the height that the first placement gave it. ``post_place.tcl`` hands them
back to the legaliser, which moved the farthest one 45 um.

.. list-table::
   :header-rows: 1

   * - run
     - SS WNS (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
     - cells
     - HPWL (um)
   * - d3b6807, after repair (previous record)
     - -1235.7
     - -278412
     - 40.1
     - -824.2
     - 6.6
     - 11,870
     - not recorded
   * - 5b57beb, after repair
     - +0.9
     - 0
     - 43.7
     - +372.1
     - 6.0
     - 11,669
     - 219,752
   * - 5b57beb, channel registers held, after repair
     - +27.4
     - 0
     - 49.3
     - +361.7
     - 5.6
     - 12,150
     - 192,531
   * - the same on the tile's views with its tree
     - +94.7
     - 0
     - 52.0
     - +356.1
     - 6.1
     - 12,138
     - 195,716

The last run needed no repair at all: ``repair_timing`` found no setup
and no hold violation. It has 1,609 um2 of cells besides the macros, 0.1%
of them SLVT, and global placement ended at 1.098 weighted congestion.
The worst path now runs from the isolation stage of tile 1 through the
clamps and the westbound lanes to the capture register of the link bits
at the west end (+27.4 ps).

On the tile's views with its tree, tiles_off reads +141.3 ps at SS and
shift +728.4 ps, with the same hold as func (+52.0 ps at SS, +6.1 ps at
FF). Not checked here: the clock tree (recorded with the tree) and routed
parasitics.
