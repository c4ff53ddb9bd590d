Release 1.0 run
===============

This run is ``make signoff`` from a clean checkout of commit 9cbeec0 with an
empty ``build/`` (a link to a new folder), started at 01:08:34 UTC on this
machine's 15 cores at fixed thread counts: tile flow 8, top flow 10, the
tile's sign-off run 4 jobs beside the top's flow and the top's 12 after it.
Its design inputs equal those of 512b2a5 (record ``dtf_top_window``), since
the commits between them change the README, ``doc/`` and ``runs/`` only.
Log: the run's console output (not committed).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - UTC
     - Step
   * - 01:08
     - tile flow from synthesis
   * - 02:58, 03:00
     - tile GDS, tile views (one corner a session)
   * - 03:00 to 03:59
     - tile sign-off run, ``SIGNOFF PASS dtf_tile: 28 passed``
   * - 03:00 to 04:15
     - top flow to the Vt-swap ECO (``5_route_swap.odb``)
   * - 04:15 to 04:47
     - hold stage, one session: 750 buffers (746 hold, 4 band repeaters),
       1,352 neighbour cells, 2 named pins, 2,831 nets routed again
   * - 04:47 to 04:50
     - clock-window stage, three Vt swaps on zone 4's clock buffers
   * - 04:55
     - top GDS with the tile's merged in
   * - about 05:03 to 05:38
     - top sign-off run, ``SIGNOFF PASS dtf_top: 30 passed; not
       applicable: frozen, antenna, rebuilt, faults``
   * - 05:38 to 06:26
     - hand-off folder, ``make ir-peak``, floorplan checks, netlist checks
       and their planted faults
   * - 06:26
     - end of the target, 318 minutes, ``0 sign-off steps failed``, exit status 0

Equal to 512b2a5
----------------

The tile's ``6_final.odb``, DEF, netlist, LEF and the three Liberty views,
and the top's ``5_route_hold.odb``, ``6_final.odb``, DEF, netlist, LEF and
three Liberty views, are equal byte for byte (``cmp``) to those of the run
at 512b2a5, as are both Vt-swap lists. The GDS and SPEF files differ only in
their time stamps. The top's tree repair inserted the same 3,632 and 286
hold buffers (``RSZ-0032`` in ``4_1_cts.log`` and ``5_1_grt.log``). Both
sign-off reports have the same verdict, figures and item texts as at
512b2a5, apart from their own paths and run times (a comparison of the two
``report.json`` files).

Sign-off
--------

Excerpt of the two reports (``report.json`` items)::

    dtf_tile slack setup/func/SS   0.001783 ns, tile_rst_n to u_tile_regs.g_bank[21].g_config.u_clock_gate.u_icg/ENA
    dtf_tile slack hold/func/FF    0.004562 ns, u_delay_line.g_source[42].stage[0]$_DFF_P_/QN to u_tile_regs.g_bank[2]...field[1]$_DFFE_PP_/SI
    dtf_tile electrical slew/func/FF  worst u_tile_regs.g_bank[25]...field[3]$_DFFE_PP_/SE 0.3197 ns (at most 0.32)
    dtf_tile clocks port_skew/func/SS/fab_clk 0.020629 ns (at most 0.0588), mean 0.2455; TT mean 0.1791; FF mean 0.142
    dtf_tile coverage lines 100 %, 72 of 72; branches 100 %, 28 of 28
    dtf_tile mutants all 30 of 30; control 19 of 20 (survivor: u_ring_stop.in_valid stuck at 1)
    dtf_tile figures power_mw=9.4017 ir_drop_pct=0.3016 die_area_um2=8328.4 cell_area_um2=4461.8 utilisation_pct=56.63

    dtf_top slack setup/func/SS    0.008633 ns, u_control_pipe.isolate_q[3]$_DFF_P_/QN to u_tile_4/scan_in[1]
    dtf_top slack hold/func/FF     0.010313 ns, u_capture.entry_link_q[15]$_DFF_P_/QN to u_sram_b.u_macro/wd_in[47]
    dtf_top clocks port_skew/func/SS/fab_clk 0.040686 ns (at most 0.0588), u_control_pipe.position_rst_n[4]$_DFF_P_/CLK at 0.9587, mean 0.918
    dtf_top clocks port_skew/func/TT/fab_clk 0.038651 ns, mean 0.6989; FF 0.035444 ns, mean 0.5673
    dtf_top clocks port_skew/func/SS/ring_clk 0.0025507 ns (at most 0.25), mean 0.1639; TT mean 0.1186; FF mean 0.09371
    dtf_top clocks slew/func/TT    55.142 ps (at most 60), u_cond_pipe.stage1_q[16]$_SDFF_PN0_/CLK
    dtf_top electrical slew/func/SS worst u_tile_2/ring_in_data[0] 0.06953 ns (at most 0.08)
    dtf_top ir drop/VDD_TRIG 0.74143 %; drop/VDD 1.5784 %; drop/VSS 1.2889 % (at most 2)
    dtf_top power total 93.98 mW on the run test=workload, mode func, corner TT
    dtf_top power/instances.tsv u_sram_a.u_macro 2.434 mW, u_sram_b.u_macro 2.444 mW (typical-only view)
    dtf_top coverage lines 99.732 %, 744 of 746; branches 99.671 %, 303 of 304 (not rtl/dtf_power_seq.sv:225-226)
    dtf_top mutants all 28 of 30; control 19 of 20
    dtf_top goals die_area_um2 99951 (at most 1e+05)
    dtf_top levels all_levels_cells 229949

The top's VDD and VSS drops, its power and its timing on SRAM paths rest on
the SRAM's typical-only view (a 10% derate at the slow and fast corners, and
the view's power plus the 3 mW budget), so they are estimates.

Release and record runs
-----------------------

On the same build, from a second clone of 9cbeec0, each level's sign-off
command was run again with ``--release`` and, in a run of its own, with
``--record`` (the command refuses both in one run):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/dtf_tile.toml --release -j 4``
     - ``SIGNOFF PASS dtf_tile: 28 passed``
   * - ``signoff run signoff/dtf_top.toml --release -j 6``
     - ``SIGNOFF PASS dtf_top: 30 passed``
   * - ``signoff run signoff/dtf_tile.toml --record -j 4``
     - ``SIGNOFF PASS dtf_tile: 28 passed``; the tile's rows of
       ``runs/signoff.csv`` did not change
   * - ``signoff run signoff/dtf_top.toml --record -j 6``
     - ``SIGNOFF PASS dtf_top: 29 passed; not applicable: ..., record``;
       five of the top's rows changed to this run's figures (cell area,
       setup and hold slack, power and wire length), which were those of
       run ``dtf_top_trees`` before

The same two ``--release`` runs had passed before on the build of 512b2a5
(28 and 30 checks).

Own checks
----------

``make ir-peak`` and its planted faults::

    power top  2 SRAMs at 2.439 mW from the typical-only view and 3.000 mW of budget each, an estimate
    rail       top mW  tile %   top %   sum %  x1.25 %  limit %  headroom
    VDD_TRIG    75.20   0.302   0.741   1.043    1.304      3.0     2.30x PASS
    VDD         18.80       -   1.578   1.578    1.973      3.0     1.52x PASS estimate
    VSS         94.00   0.233   1.289   1.522    1.902      3.0     1.58x PASS estimate
    PASS missing_activity caught / unparsed_drop caught / other_run caught / over_limit caught

``make check-floorplan`` on the placed databases with stitched scan::

    PASS utilization: 54.0%, 4285 um2 in 7939 um2
    PASS slvt_share: 0 of 30022 cells SLVT, 0.0%                (tile)
    PASS aspect_ratio: 959.04 x 104.22 um, 9.20:1
    PASS channels: 7 channels, 9.83 to 9.83 um
    PASS slvt_share: 48 of 13743 cells SLVT, 0.3%               (top)
    PASS scan_chains: 9 chains from scan ports of 166 to 457 flops, 0 of 1806 scan flops on no chain

Netlist checks on the final netlists (``make -k -j 3 netlist-checks``)::

    PASS setup_slow: WNS 0.021 ns, TNS 0.000 ns
    PASS hold_slow: WNS 0.023 ns, TNS 0.000 ns
    PASS setup_fast: WNS 0.332 ns, TNS 0.000 ns
    PASS hold_fast: WNS 0.005 ns, TNS 0.000 ns
    PASS annotation_slow, annotation_fast: 0 nets without parasitics
    PASS scan_shift: 0 failed      (tile: 8 chains of 517 flops; top: 4,305 on chains 0 to 6, 4,302 on chain 7, 457 on chain 8)
    PASS xprop: 0 failed
    PASS bist: 0 failed
    PASS power_down: 0 failed

Flat timing is the top's final netlist with all eight tile netlists and
their SPEF, one corner a session. Its reports equal those of 512b2a5 line
for line, apart from the run time. The worst hold at FF is a tile-to-top
path (``u_tile_3`` configuration register to
``u_hub_link.west_stage_2_3_q[15]``, +5.0 ps), which no SRAM view touches.

``make -k -j 3 netlist-faults`` then caught all 14 planted faults
(four-state ``flush_req`` open, two BIST faults, a tile scan enable tied
low, a broken top chain, a missing tile, flat timing at 300 ps, with a tile
missing and with a view missing, and five power-down faults).

Read on the final databases and netlists
----------------------------------------

These were read after the run, on its build, with short scripts that are
not part of the flow:

- SLVT cells in the hand-off netlists: tile 175 of 31,768 cells (0.55%),
  top 129 of 18,978 standard cells (0.68%).
- Tile area in ``6_final.odb``: 4,461.8 um2 of cells and 33.8 um2 of taps,
  4,495.6 um2 or 56.6% of the 7,938.8 um2 core, which is sign-off's
  ``utilisation_pct``.
- Pins of the top's ``6_final.odb``, grouped by bus, for the pin table of
  the integration notes (west pins y = 40.3 to 103.2 um on M4, taps on M5
  at x = 158.8 to 951.1 um, in bit order).
- The names that ``upf/dtf_top.upf`` uses, by ``grep`` in the top's
  hand-off netlist: ``u_tile_0`` to ``u_tile_7`` as ``dtf_tile`` instances,
  ``scan_out_gate_0`` to ``scan_out_gate_7`` and the ``scan_mode`` input,
  each found once. The same lookup of ``u_tile_9`` found none.
- OpenROAD 26Q2 on the top's ``6_final.odb``: ``read_upf`` stops at
  ``upf_version``. Fed one command at a time, it took 2 of the file's 30
  commands (``create_power_domain PD_TRIG`` and ``set_level_shifter``) and
  refused the rest. It also took a ``set_isolation`` without
  ``-elements`` on an unknown domain (warning UPF-0012 only), one with an
  isolation signal that names no net, and a domain of an instance that does
  not exist.
- The hand-off collection, run alone (``make handoff MAKE=true
  HANDOFF=/tmp/...``) on a copy of the top's views of the 512b2a5 build
  with ``dtf_top_fast.lib`` removed and ``dtf_top.spef`` emptied, printed
  ``MISSING`` for both and ``23 of 25 files, 2 missing or empty`` and
  failed; on the intact views it collected 25 of 25.
- ``make top-route-picture`` on the run's ``6_final.odb`` wrote a
  ``runs/dtf_top_route.png`` equal byte for byte to the committed one.

Not checked: no power-aware simulation or static check read the UPF, since
none is installed, and the SRAMs have no slow or fast view.
