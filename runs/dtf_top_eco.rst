Hold buffers, band repeaters and far clock leaves in the top's flow
===================================================================

The clean ``make signoff`` at fc2a1ec left the top's sign-off run with
three classes open (record ``dtf_top_views``, ``signoff/pending`` of that
commit):

- hold -4.3 ps at FF on 15 tile-output paths into the hub link's stage
  registers, -0.2 ps on one SRAM data input in ``tiles_off``, and flat
  timing 6 to 9 ps worse than the top with the tile's view on the same
  paths (-12.9 ps at FF);
- clock slew 77.9 ps at TT on ``u_control_pipe.isolate_q[2]/CLK`` (limit 60
  ps), a register held in the north band 48 um from its zone's cluster;
- slew 344 ps at SS on ``wire1490/A`` (limit 320 ps), a repeater on the net
  ``hub_east_in[47]`` between the channels beside tile 1 and tile 2 (not a
  top input, as an earlier record said: it is the hub link's stage output
  into the tile).

Changes to the flow
-------------------

Commit b2a0dc6, with 39f7332 and 2acb382:

- ``flow/dtf_top/post_cts.tcl``, after the tree: a register more than 52 um
  of wire from its leaf driver gets a ``BUFx4`` halfway along the leaf's
  path. On the fc2a1ec placement that selects five of the north band's
  isolation stages (54 to 74 um) and ``return_data_q[6]``.
- The Vt-swap ECO (``top-eco``) now writes ``5_route_swap.odb``, and a new
  stage ``top-eco-hold`` (``flow/dtf_top/eco_hold.sh`` running
  ``eco_hold.tcl``) writes ``5_route.odb`` for ``top-final``:

  - Hold: every endpoint under 12 ps (``TOP_HOLD_BUFFER_PS``) at FF or SS,
    in ``func`` and, by a listing session, in ``tiles_off``, gets one
    ``BUFx2`` for each 10 ps that it lacks, where setup at SS keeps 40 ps a
    buffer. The target lies 12 ps over sign-off's zero because flat timing
    read these paths 6 to 9 ps worse than the tile's view (record
    ``dtf_top_views``). Each buffer stands at its pin with a free site on
    each side (the SRAM data pins had put them at the macro's origin).
  - Slew: a load pin over 300 ps at SS whose driver is more than 80 um away
    gets a ``BUFx4f`` in the nearer band, halfway. The tile blocks M1 to M6
    and the top routes M7 upright only, so a net between two channels runs
    about 190 um through a band (``net1490``'s route guide, read on the
    fc2a1ec database).
  - Only the new cells move; the nets whose pins changed and the nets of
    every cell in the rows beside a new buffer are routed again. Where the
    detailed router stops on a pin without access point (DRT-1231), that
    pin's net is added and the session runs again from the same input, up
    to three sessions; a fourth removes every net's wires and routes them
    all again from the global routes.

From commit 512b2a5 the hold stage writes ``5_route_hold.odb`` instead, and
the stage ``top-eco-clock`` runs between it and ``top-final`` (record
``dtf_top_window``).

Development run (flow 39f7332, RTL 3790c55, tile views of 00c847a)
-------------------------------------------------------------------

Placement, tree and route at 8 threads, hold stage and final at 14. Figures
are the flow's own logs (``build/dtf_top/logs``, not committed).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Far leaves (``post_cts.tcl``)
     - 6 buffers: ``u_control_pipe.isolate_q[0,1,2,4,5]``,
       ``return_data_q[6]``
   * - Tree and repair
     - 79 + 4 balancing delay buffers; 3,632 hold buffers after the tree,
       286 after global route
   * - Clock slew at TT on the Vt-swap ECO's extraction
     - worst 55.1 ps (``u_cond_pipe.stage1_q[16]``); the isolation stages
       now pass (they read up to 77.9 ps at fc2a1ec)
   * - Vt-swap ECO
     - 196 swaps; setup +12.0 ps at SS, hold -5.8 ps at FF;
       ``wire1490/A`` still 341.2 ps at SS
   * - Hold stage, endpoints
     - 682 in ``func`` and 592 in ``tiles_off`` under 12 ps; 746 ``BUFx2``,
       many on the tiles' tap inputs (``core_tap``, ``uncore_tap``)
   * - Hold stage, repeaters
     - 4 ``BUFx4f`` in the bands
   * - Hold stage, routing
     - session 1 (8 threads): DRT-1231 on ``u_capture.wptr[0]/SI``; the
       retry then failed on the pin's name (escaped brackets stripped, fixed
       in 39f7332); session at 14 threads with that pin: DRT-1231 on
       ``u_top_regs.cap_trig[16]/SI``; with both pins: 0 violations after
       the third iteration, 24 min 54 s of detailed routing
   * - ``top-final``, ``top-handoff``
     - ended without error

The development run's sign-off run was cut off by a stop of the machine
before it wrote a report, and its database was lost with the machine; no
sign-off figure of it exists. The retry at 14 threads with the first pin
named is why ``eco_hold.sh`` now accumulates named pins across sessions, and
the fourth session (all wires removed) was added after it; that session has
not yet been run.

``make signoff`` at 2acb382
---------------------------

From an empty ``build/`` in a fresh clone, started 10:11 UTC: tile flow at
8 threads, top flow at 10 (``TOP_CORES``), the tile's sign-off run at 4 jobs
beside the top's flow. Log: the run's console output and
``build/dtf_top/eco_hold_*.log`` (not committed).

- Tile: SIGNOFF PASS, 28 checks passed, setup +1.8 ps at SS, hold +4.6 ps
  at FF, 9.40 mW, the same figures as at fc2a1ec.
- Top, up to the Vt-swap ECO: every figure equal to the development run
  above (the same six far leaves, 79 + 4 balancing buffers, 3,632 and 286
  hold buffers, 196 swaps, setup +12.0 ps at SS, hold -5.8 ps at FF,
  ``wire1490/A`` at 341.2 ps), so the top's placement and tree did not
  change between 8 and 10 threads.
- Hold stage: 682 endpoints in ``func`` and 592 in ``tiles_off`` under 12
  ps, 746 ``BUFx2`` and 4 ``BUFx4f`` repeaters (``_10106_/B``,
  ``_10112_/B``, ``wire1490/A``, ``wire1994/A``, 311 to 341 ps and 94 um
  from their drivers); 1,352 neighbour cells, 2,829 nets routed again.
  Session 1 stopped on ``u_capture.wptr[0]/SI`` (DRT-1231), session 2 with
  it named on ``u_top_regs.cap_trig[16]/SI``, the same two pins as in the
  development run at 8 and 14 threads.
  Session 3, with both pins named, routed clean (0 violations) and wrote
  ``5_route.odb`` at 15:35 UTC; ``top-final`` and ``top-handoff`` ended
  without error at 15:50, and the top's sign-off run started then.

The top's sign-off run (``signoff run signoff/dtf_top.toml -j 8``, 15:50 to
17:00 UTC) ends in SIGNOFF FAIL, 26 checks passed, four failed:

- ``slack`` and ``electrical``: only because their pending rows (hold,
  slew) no longer had a failing item; setup +8.6 ps at SS (func), hold
  +10.3 ps at FF, every mode and corner met, no slew or capacitance miss.
- ``clocks``: the pending row on clock slew at TT likewise had nothing
  under it; and ``port_skew`` in ``func`` and ``tiles_off`` at SS:
  ``u_control_pipe.position_rst_n[4]`` (the first flop of the chain from
  ``scan_in[7]``) at 981.2 ps against the port registers' mean of 918.4 ps,
  62.8 ps where 58.8 ps is allowed; at fc2a1ec the worst was 54.1 ps. Its
  clock runs through zone 4's branch, padded by ``post_cts.tcl`` with six
  delay buffers (``clock_delay_42`` to ``46`` and ``83``) to the branches'
  common target on placement parasitics.
- ``ir``: VDD 2.02% (at most 2%), 14.2 mV at ``clock_delay_79`` at x 957.1
  um; 1.99% at fc2a1ec. The bump map gives VDD a site in every eighth
  column over the tile row, the last at x 628.5 um.
- ``drc`` (212 of 1,056 windows), ``lvs``, ``routing``, ``goals`` (die area
  99,951 um2), ``equiv``, ``gatesim``, ``mutants`` and the rest pass. Power
  93.98 mW at TT on the sustained workload.

Excerpt of the run's console report (fail and summary lines)::

    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row dtf_top:electrical:slew/*: remove the row
    FAIL  slack        54 of 55 items passed
            fail pending/hold/*: nothing fails under the pending row dtf_top:slack:hold/*: remove the row
    FAIL  ir           2 of 3 items passed
            fail drop/VDD: 2.0244 % (at most 2), 14.2 mV at clock_delay_79 (957.123, 87.75)
    FAIL  clocks       22 of 25 items passed
            fail port_skew/func/SS/fab_clk: 0.062835 ns (at most 0.0588), u_control_pipe.position_rst_n[4]$_DFF_P_/CLK at 0.9812, mean 0.9184; 1 of 79 port registers over
            fail port_skew/tiles_off/SS/fab_clk: 0.062835 ns (at most 0.0588), u_control_pipe.position_rst_n[4]$_DFF_P_/CLK at 0.9812, mean 0.9184; 1 of 79 port registers over
            fail pending/slew/*/TT: nothing fails under the pending row dtf_top:clocks:slew/*/TT: remove the row
    PASS  drc          3 of 3 items passed
    figures: ... die_area_um2=99951 core_area_um2=98804 cell_area_um2=2260.9 wire_length_um=2.5239e+05 power_mw=93.977 period_ns=1.176 setup_slack_ns=0.008622 hold_slack_ns=0.010313 timed_endpoints=16101 exceptions=18 excepted_endpoints=496
    SIGNOFF FAIL dtf_top (not signed off): 26 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

After the top's sign-off run, in the same ``make signoff``: the hand-off
folder collected 25 of 25 files; ``make ir-peak`` passed (at 1.25 times
the sustained workload's power, tile and top added: VDD_TRIG 1.30%, VDD
2.53% and VSS 1.72%, the last two estimates) and caught its four planted
faults; ``make check-floorplan`` passed (top SLVT 48 of 13,743 cells,
0.3%; 9 scan chains of 166 to 457 flops) and its planted faults were
caught.

Flat timing (``make flat-timing``: the top's final netlist with all eight
tile netlists and their SPEF, 273,132 instances, one corner a session) met
at both corners: setup +14 ps at SS and +332 ps at FF, hold +23 ps at SS
and +5 ps at FF (-6.5 and -12.9 ps at fc2a1ec). The 12 ps target of the hold
stage covered the 6 to 9 ps by which flat timing reads the tile-output
paths worse than the tile's view. The scan shift of every chain at both
levels and March C- on both SRAMs passed.

The stale pending rows, and the row on flat timing, are removed after this run, and rows for the port
register and the VDD drop are added (``signoff/pending``).

Next steps, not yet run
-----------------------

- Port register: the Vt-swap ECO's clock rounds can judge the port
  registers against the window on the extracted wires and swap or size a
  delay buffer of the late branch in its footprint (zone 4 needs about 4
  ps, one ``BUFx2`` from R to SL takes about 7).
- VDD drop: a VDD site at the strip's east end in ``scripts/bump_map.tcl``
  (a column whose VSS site then moves), with its M9 strap, and the bump map
  and ``power.sources`` written again.
