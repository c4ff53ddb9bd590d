Port registers' clock window and the east VDD bump
==================================================

``make signoff`` at 2acb382 left the top with two items open (record
``dtf_top_eco``):

- ``clocks`` ``port_skew`` at SS in ``func`` and ``tiles_off``:
  ``u_control_pipe.position_rst_n[4]`` at 981.2 ps against the port
  registers' mean of 918.4 ps, 62.8 ps where 5% of the 1.176 ns period,
  58.8 ps, is allowed (51.5 ps at TT, 42.5 ps at FF);
- ``ir`` ``drop/VDD``: 2.02% (limit 2%) at ``clock_delay_79``, x 957.1 um,
  the strip's east end.

Diagnosis
---------

Read on the routed database of that run with sign-off's SS parasitics
(``report_checks -format full_clock_expanded`` to the register):

- The register's clock leaves the register tree at
  ``clock_register_tree_1_0_0_1_repeater_1`` and runs through zone 4's pad
  of six delay buffers (``clock_delay_42`` to ``45`` in RVT, ``46`` and
  ``83`` in SLVT), ``clock_zone_4`` (``BUFx4``) and two ``BUFx24`` levels of
  the zone's own tree (``clkbuf_0_clock_zone_4_out`` to 2 loads,
  ``clkbuf_1_1__f_clock_zone_4_out`` to 15 registers). ``post_cts.tcl`` sizes
  that pad to the branches' common target on placement parasitics; routed
  and extracted, the zone arrives about 63 ps after the port registers'
  mean. It is the only one of the 79 ``fab_clk`` port registers over.
- Nothing after routing looked at the window: the Vt-swap ECO's clock
  rounds judge clock slew only, and the hold stage adds no clock cells.
- VDD: ``scripts/bump_map.tcl`` gives VDD the VSS site of every eighth
  column over the tile row, so the last VDD bump stood at x 628.5 um and the
  330 um east of it, with the bands' east end and the east clock delay
  cells, were fed along the M9 and M8 straps. An M9 VDD strap lies in every
  50 um column (``flow/dtf_top/pdn.tcl``: VDD_TRIG, VSS, VDD at 5 um pitch),
  so a new site needs no change to the grid.

Changes
-------

Commit 512b2a5:

- New stage ``top-eco-clock`` (``flow/dtf_top/eco_clock.tcl``) between the
  hold stage, which now writes ``5_route_hold.odb``, and ``top-final``. One
  corner a session, on the database's own extraction: the port registers
  are those on a timed path from an input with an input delay or to an
  output with an output delay in ``func`` (79 on ``fab_clk``, 19 on
  ``ring_clk``, as sign-off counts them); a register's arrival is the mean
  of its early and late clock arrival. While a register lies more than the
  window less 10 ps from its clock's mean, the clock buffers on its path,
  nearest first, take the next faster (late) or slower (early) threshold
  voltage of the same cell, in place. A swap stays only if the furthest
  excess falls and the corner's worst setup and hold stay above the lower of
  their value before the stage and the targets (5 ps, 12 ps). Sessions fix
  at SS, TT and FF, then check all three again; a register outside the
  window in a check session stops the stage (FLW-0989), as does a slack
  under its floor (FLW-0996).
- ``scripts/bump_map.tcl``: VDD takes the VSS site of the east column
  (B18N, x 925 um) as well. The map has 6 VDD, 16 VDD_TRIG and 16 VSS sites;
  tile 7 has one VSS site, as tiles 0 and 4 have. ``bump_map.tsv`` and
  ``power.sources`` in ``signoff/dtf_top.toml`` were written again.
- ``flow/dtf_top/top.mk`` names the two scan inputs whose nets the hold
  stage routes again from its first session
  (``u_capture.wptr[0]`` and ``u_top_regs.cap_trig[16]``, ``SI``), where
  2acb382's run lost two sessions (32 and 41 minutes) to DRT-1231 before
  routing clean with both named. The top's sign-off run takes 12 jobs
  (``SIGNOFF_TOP_JOBS``).
- Both rows of ``signoff/pending`` removed.

Trial on the database of 2acb382
--------------------------------

On a copy of the ``build/`` of ``make signoff`` at 2acb382 (stages before the
new one kept by their content stamps):

``make top-eco-clock`` (3 min 25 s, six sessions)::

    [INFO FLW-0993] slow without clock swaps: setup 8.6 ps, hold 35.7 ps; fab_clk 79 registers, mean 914.8 ps, window 58.8 ps, furthest u_control_pipe.position_rst_n[4]$_DFF_P_ at +66.4 ps; ...
    [INFO FLW-0997] slow: clkbuf_1_1__f_clock_zone_4_out to BUFx24_ASAP7_75t_L for u_control_pipe.position_rst_n[4]$_DFF_P_ (+66.4 ps): furthest now ... at +59.3 ps, setup 8.6 ps, hold 35.7 ps.
    [INFO FLW-0997] slow: clkbuf_0_clock_zone_4_out to BUFx24_ASAP7_75t_L for ... (+59.3 ps): furthest now ... at +52.0 ps, setup 8.6 ps, hold 35.7 ps.
    [INFO FLW-0997] slow: clock_zone_4 to BUFx4_ASAP7_75t_L for ... (+52.0 ps): furthest now ... at +44.1 ps, setup 8.6 ps, hold 35.7 ps.
    [INFO FLW-0999] typical with 3 clock swaps: setup 231.3 ps, hold 18.5 ps; fab_clk 79 registers, mean 695.5 ps, ... at +42.1 ps; ...
    [INFO FLW-0999] fast with 3 clock swaps: setup 338.8 ps, hold 10.3 ps; fab_clk 79 registers, mean 564.0 ps, ... at +38.8 ps; ...

The stage's arrival of the register (981.2 ps at SS) equals sign-off's; its
mean reads 3.6 ps lower (914.8 against 918.4 ps), which the 10 ps margin
covers. Worst setup and hold at each corner are unchanged. A check-only
session (``ECO_CLOCK_FIX=0``) on the database without the swaps stops with
``[ERROR FLW-0989] slow: u_control_pipe.position_rst_n[4]$_DFF_P_ is +66.4 ps
from its clock's mean, outside the window.``

``signoff run signoff/dtf_top.toml --only ir`` on the same final database
with the new ``power.sources``::

    drop/VDD_TRIG  pass  0.74143 % (at most 2), 5.19 mV at u_tile_1 (302.238, 51.657)
    drop/VDD       pass  1.5783 % (at most 2), 11 mV at u_sram_a.u_macro (132.776, 73.968)
    drop/VSS       pass  1.2889 % (at most 2), 9.02 mV at u_tile_7 (908.766, 51.273)

VDD fell from 2.02% to 1.58%, its worst point now at the west SRAM; VSS rose
from 1.14% to 1.29% at tile 7, which lost a VSS site. The VDD and VSS figures
rest on the SRAMs' typical-only view and 3 mW budget, so they are estimates.

Then ``make top-final`` (4 threads) and ``signoff run signoff/dtf_top.toml
--only clocks,slack,electrical -j 3`` on that database (19:03 to 19:29
UTC)::

    PASS  electrical   19 of 19 items passed, 199 s
    PASS  slack        54 of 54 items passed, 199 s
    PASS  clocks       24 of 24 items passed, 1195 s
    figures: period_ns=1.176 setup_slack_ns=0.008633 hold_slack_ns=0.010313

    port_skew/func/SS/fab_clk 0.040686 ns (at most 0.0588), u_control_pipe.position_rst_n[4]$_DFF_P_/CLK at 0.9587, mean 0.918; 0 of 79 port registers over
    port_skew/func/TT/fab_clk 0.038651 ns (at most 0.0588), u_control_pipe.position_rst_n[4]$_DFF_P_/CLK at 0.7375, mean 0.6989; 0 of 79 port registers over
    port_skew/func/FF/fab_clk 0.035444 ns (at most 0.0588), u_control_pipe.position_rst_n[4]$_DFF_P_/CLK at 0.6028, mean 0.5673; 0 of 79 port registers over
    slew/func/TT 55.142 ps (at most 60), u_cond_pipe.stage1_q[16]$_SDFF_PN0_/CLK; 0 of 1806 pins over

The same figures hold in ``tiles_off`` and ``shift``. The port register sits
40.7 ps from the mean at SS (62.8 before), setup is +8.6 ps and hold
+10.3 ps as before, and the worst clock slew is unchanged. These are partial
runs on a trial database and sign nothing off; the clean ``make signoff``
at 512b2a5 follows.

``make signoff`` at 512b2a5
---------------------------

One ``make signoff`` from a clean checkout of 512b2a5 with an empty
``build/`` (a link to a new folder), started at 19:02:50 UTC on this
machine's 15 cores at fixed thread counts (tile flow 8, top flow 10,
sign-off runs 4 jobs beside the top's flow and 12 after it):

- Tile flow to GDS and views by 21:17. The views equal those of 2acb382's
  run byte for byte (``cmp``), as the tile's inputs did not change. The
  tile's sign-off run, beside the top's flow, ended at 22:09 in
  ``SIGNOFF PASS dtf_tile: 28 passed``.
- Top flow: the Vt-swap ECO listed the same swaps as 2acb382's (``cmp`` of
  ``eco_swaps.txt``). The hold stage routed in one session (22:25 to
  23:01; 2acb382's took three, 13:37 to 15:36): the same 682 endpoints,
  750 buffers (746 hold, 4 band repeaters), 2 named pins, 2,831 nets routed
  again. ``top-eco-clock`` (23:01 to 23:05) made the same three swaps as the
  trial, with the same figures. GDS by about 23:13.
- The top's sign-off run (``-j 12``, about 23:14 to 23:47) ended in
  ``SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults``.

Excerpt of the top's report (``report.json`` items)::

    slack setup/func/SS     0.008633 ns (at least 0), u_control_pipe.isolate_q[3]$_DFF_P_/QN to u_tile_4/scan_in[1]
    slack hold/func/FF      0.010313 ns (at least 0), u_capture.entry_link_q[15]$_DFF_P_/QN to u_sram_b.u_macro/wd_in[47]
    slack setup/tiles_off/SS 0.020853 ns (at least 0), u_ring_node.send_address_low[0]$_SDFFE_PN0P_/QN to u_ring_node.inj_data[6]$_SDFF_PN0_/D
    clocks port_skew/func/SS/fab_clk 0.040686 ns (at most 0.0588), u_control_pipe.position_rst_n[4]$_DFF_P_/CLK at 0.9587, mean 0.918; 0 of 79 port registers over
    clocks port_skew/func/TT/fab_clk 0.038651 ns (at most 0.0588), ... at 0.7375, mean 0.6989
    clocks port_skew/func/FF/fab_clk 0.035444 ns (at most 0.0588), ... at 0.6028, mean 0.5673
    clocks slew/func/TT 55.142 ps (at most 60), u_cond_pipe.stage1_q[16]$_SDFF_PN0_/CLK; 0 of 1806 pins over
    ir drop/VDD_TRIG 0.74143 % (at most 2), 5.19 mV at u_tile_1 (302.238, 51.657)
    ir drop/VDD 1.5784 % (at most 2), 11 mV at clkbuf_2_3_0_clock_zone_2_out (355.698, 49.95)
    ir drop/VSS 1.2889 % (at most 2), 9.02 mV at u_tile_7 (908.766, 51.273)
    power total 93.98 mW on the run test=workload, mode func, corner TT
    goals die_area_um2 99951 (at most 1e+05)
    routing opens 0 of 21285 signal nets open; rules 0 violations; shorts 0 shorts
    mutants all 93.333 % (at least 85), 28 of 30 caught; control 95 % (at least 70), 19 of 20 caught
    coverage lines 99.732 %, branches 99.671 %
    figures: ... die_area_um2=99951 core_area_um2=98804 power_mw=93.979 period_ns=1.176 setup_slack_ns=0.008633 hold_slack_ns=0.010313 timed_endpoints=16101 exceptions=18 excepted_endpoints=496
    SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

After the top's sign-off run, in the same target: the hand-off folder
collected 25 of 25 files; ``make ir-peak`` passed and caught its four planted
faults::

    rail       top mW  tile %   top %   sum %  x1.25 %  limit %  headroom
    VDD_TRIG    75.20   0.302   0.741   1.043    1.304      3.0     2.30x PASS
    VDD         18.80       -   1.578   1.578    1.973      3.0     1.52x PASS estimate
    VSS         94.00   0.233   1.289   1.522    1.902      3.0     1.58x PASS estimate

and ``make check-floorplan`` with its planted faults passed (tile SLVT 0 of
30,022 cells at placement, top 48 of 13,743; 9 top chains of 166 to 457
flops). The netlist checks followed (below).

Netlist checks of the same target (``make -k -j 3 netlist-checks``, from
about 23:55)::

    PASS setup_slow: WNS 0.021 ns, TNS 0.000 ns
    PASS hold_slow: WNS 0.023 ns, TNS 0.000 ns
    PASS annotation_slow: 0 nets without parasitics
    PASS setup_fast: WNS 0.332 ns, TNS 0.000 ns
    PASS hold_fast: WNS 0.005 ns, TNS 0.000 ns
    PASS annotation_fast: 0 nets without parasitics
    PASS scan_shift: 0 failed          (tile: 8 chains of 517 flops; top: 9 chains)
    PASS xprop: 0 failed
    PASS bist: 0 failed
    PASS power_down: 0 failed

Flat timing (the top's final netlist with all eight tile netlists and their
SPEF, one corner a session) gains 6.4 ps of setup at SS over 2acb382's. Its
worst path there was ``u_control_pipe.isolate_q[4]`` into
``u_tile_3/u_hub_port.hub_in[2]`` (+14.5 ps), launched from zone 4, whose
clock the window stage made earlier; now the worst is
``u_ring_node.send_address_low[0]`` to ``u_ring_node.inj_data[6]``
(+20.9 ps, a ``fab_clk`` path inside the ring node, the worst of ``tiles_off`` in the top's own report too). Hold is
unchanged.

``make -k -j 3 netlist-faults`` then caught all 14 planted faults (four-state
``flush_req`` open, two BIST faults, a tile scan enable tied low, a broken
top chain, a missing tile, flat timing at 300 ps, with a tile missing and
with a view missing, and five power-down faults). The target ended at
00:31:37 UTC, 328 min 47 s after it started, with ``0 sign-off steps
failed`` and exit status 0.
