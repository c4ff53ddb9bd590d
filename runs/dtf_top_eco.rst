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
