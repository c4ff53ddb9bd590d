Runs
====

One row for each run that decided something, newest last within each level.
WNS and TNS are setup at the slow corner (SS, 0.63 V, 100 C) in the
functional mode with 5% derates and 35 ps of uncertainty. Hold is the worst
at the fast corner. Overflow is the router's, or the placer's estimate before
global routing. The record of each run is the file of the same name.
The top's power and drop figures are estimates, because the two SRAMs have
only a typical-corner Liberty view and count 3 mW each.

Tile (``dtf_tile``)
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``dtf_tile_synth``
     - e21a85f and b345b1d (12, 16 and 24 terms), 6e89f44 (12 terms)
     - synthesis, Yosys cell counts
     -
     -
     -
     - not run
     - not routed
     - 31,560 cells and 4,023 um2 at 12 terms (41,263 cells at 16 terms on
       e21a85f, 32,856 on b345b1d)
   * - ``dtf_tile_first``
     - e21a85f, 16 terms
     - detailed placement
     - +5.0
     - 0
     - +3.0, ideal clocks
     - 0.29 in 9 tiles, placer estimate
     - not routed
     - 5,005 um2, 96.2 um die, 57%
   * - ``dtf_tile_onehot``
     - b345b1d, 16 terms
     - detailed placement
     - +11.7
     - 0
     - +3.0, ideal clocks
     - 1.16 in 29 tiles, placer estimate
     - not routed
     - 4,567 um2, 91.26 um die, 58%
   * - ``dtf_tile_pterms12``
     - 6e89f44, 12 terms
     - detailed placement
     - +7.9
     - 0
     - +3.0, ideal clocks
     - 1.44 in 36 tiles, placer estimate
     - not routed
     - 4,284 um2, 88.56 um die, 57%
   * - ``dtf_tile_early``
     - 6e89f44
     - early sign-off on the placed tile
     - PARTIAL, 5 of 5 checks pass
     -
     -
     -
     -
     -
   * - ``dtf_tile_ci``
     - 6e89f44
     - global placement and setup checks
     - pass in ``func``, ``tiles_off`` and ``shift``
     -
     -
     -
     -
     -

   * - ``dtf_tile_route``
     - 6e89f44, 12 terms
     - placement with stitched chains, ideal clocks
     - +2.9
     - 0
     - -3.8, not yet repaired
     - 3.01 in 70 tiles, placer estimate
     - not routed
     - 4,284 um2, 91.26 um die, 54.0%
   * - ``dtf_tile_route``
     - 6e89f44, 12 terms
     - routed, filled, GDS and a whole sign-off run
     - -8.0
     - -54.8
     - +7.6
     - 0
     - 0 router markers, sign-off ``drc`` and ``lvs`` pass
     - 4,462 um2 of cells, 56.2% of the 7,939 um2 core (sign-off's
       ``utilisation_pct`` of 56.6% counts the taps as well)

   * - ``dtf_tile_signoff``
     - 6e89f44, 12 terms
     - routed with repair margins, slew ECO, SIGNOFF PASS
     - +1.8
     - 0
     - +4.6
     - 0
     - 0 router markers, sign-off ``drc`` and ``lvs`` pass
     - 4,462 um2 of cells, 56.2% of the 7,939 um2 core (sign-off's
       ``utilisation_pct`` of 56.6% counts the taps as well)
   * - ``make signoff`` at fc2a1ec
     - 3790c55, 12 terms
     - the whole flow from an empty ``build/``, SIGNOFF PASS
     - +1.8
     - 0
     - +4.6
     - 0
     - 0 router markers, sign-off ``drc`` and ``lvs`` pass
     - the same database as ``dtf_tile_signoff``, 9.40 mW, 0.30% drop

   * - ``make signoff`` at 2acb382
     - 3790c55, 12 terms
     - the whole flow from an empty ``build/``, SIGNOFF PASS
     - +1.8
     - 0
     - +4.6
     - 0
     - 0 router markers, sign-off ``drc`` and ``lvs`` pass
     - the same figures as at fc2a1ec, 9.40 mW
   * - ``make signoff`` at 512b2a5
     - 3790c55, 12 terms
     - the whole flow from an empty ``build/``, SIGNOFF PASS
     - +1.8
     - 0
     - +4.6
     - 0
     - 0 router markers, sign-off ``drc`` and ``lvs`` pass
     - views equal to 2acb382's, 9.40 mW
   * - ``dtf_release``, ``make signoff`` at 9cbeec0 (release 1.0)
     - 3790c55, 12 terms
     - the whole flow from an empty ``build/``, SIGNOFF PASS, and again with
       ``--release``
     - +1.8
     - 0
     - +4.6
     - 0
     - 0 router markers, sign-off ``drc`` and ``lvs`` pass
     - database and views equal to 512b2a5's, 9.40 mW
   * - ``dtf_release_repeat``, ``make signoff`` at 458f5fc on another machine
     - 3790c55, 12 terms
     - the whole flow from an empty ``build/``, SIGNOFF PASS, and again with
       ``--release``
     - +1.8
     - 0
     - +4.6
     - 0
     - 0 router markers, sign-off ``drc`` and ``lvs`` pass
     - figures equal to the release run's, 9.40 mW
   * - ``release_1.1``, ``make signoff`` at ed68d92 (release 1.1)
     - 3790c55, 12 terms
     - the whole flow from an empty ``build/``, SIGNOFF PASS, and again with
       ``--release``
     - +1.8
     - 0
     - +4.6
     - 0
     - 0 router markers, sign-off ``drc`` and ``lvs`` pass
     - database, netlist and views equal to the repeat run's, 9.40 mW
   * - ``release_1.1.1_repeat``, ``make signoff`` at 112230d (release 1.1.1)
     - 3790c55, 12 terms
     - the whole flow from an empty ``build/``, SIGNOFF PASS
     - +1.8
     - 0
     - +4.6
     - 0
     - 0 router markers, sign-off ``drc`` and ``lvs`` pass
     - database, netlist and views equal to the repeat run's, 9.40 mW

Top (``dtf_top``)
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``dtf_top_place``
     - d3b6807
     - placement and repair
     - -1235.7
     - -278412
     - +6.6, ideal clocks
     - 1.11 weighted, placer estimate
     - not routed
     - 1,649 um2 of cells, 959 x 104 um die
   * - ``dtf_top_early``
     - tile views of its first placement
     - early sign-off on the netlist and the placed database, SIGNOFF
       PARTIAL with 15,749 endpoints timed
     -
     -
     -
     -
     - not routed
     -
   * - ``dtf_top_grid``
     - tile of 12 terms, 91.3 um square
     - placement, static drop estimate (``make top-ir``)
     -
     -
     -
     -
     - not routed
     - estimated drop VDD_TRIG 1.40%, VDD 0.90%, VSS 1.70%
   * - ``dtf_top_pipe``
     - 5b57beb
     - placement, channel registers held
     - +27.4
     - 0
     - +5.6, ideal clocks
     - 1.10 weighted, placer estimate
     - not routed
     - 1,609 um2 of cells, 959 x 104 um die
   * - ``dtf_top_pipe``
     - 5b57beb, tile views with its tree
     - placement, channel registers held
     - +94.7
     - 0
     - +6.1, ideal clocks
     - 1.13 weighted, placer estimate
     - not routed
     - 1,602 um2 of cells, 959 x 104 um die
   * - ``dtf_top_clock``
     - 5b57beb
     - clock tree and repair
     - -11.7
     - -594
     - -50.6 at tap inputs
     - not routed
     - not routed
     - +1.3% from hold buffers
   * - ``dtf_top_clock``
     - 5b57beb, tile views with its tree
     - clock tree and repair
     - +29.7
     - 0
     - +13.0
     - not routed
     - not routed
     - +0.7% from hold buffers
   * - ``dtf_top_route``
     - tile views with its tree
     - global routing and 70% of the first detailed routing pass (a first
       run on the tile's placed views was stopped at 40%)
     -
     -
     -
     - 0 at global route
     - 1,684 router violations at 70% of the first pass
     - 6,308 hold buffers (12,774 on the placed views)
   * - ``dtf_top_signoff``
     - 6e89f44, signed off tile views
     - routed, filled, GDS with the tile's, SIGNOFF OPEN
     - -69.5
     - -469
     - -16.2 at 329 tap inputs
     - 0 at global route
     - 1 router marker (M4 beside ``u_sram_b``)
     - 959 x 104 um die, 8,347 hold buffers
   * - ``dtf_top_trees``, first route
     - 3790c55, flow c62b1f5
     - routed and extracted, Vt-swap ECO, not signed off
     - -2.9 before the ECO, +34.4 after
     - 0 after the ECO
     - -37.3 at FF before the ECO, -28.3 after
     - 0 at global route
     - 0 router violations
     - 959 x 104 um die, 6,543 hold buffers
   * - ``dtf_top_trees``
     - 3790c55, flow e888bc8
     - routed, Vt-swap ECO, GDS with the tile's, SIGNOFF OPEN
     - +31.5
     - 0
     - +0.3 (tap inputs +12.4)
     - 0 at global route
     - 0 router violations, sign-off routing passes
     - 959 x 104 um die, 4,589 hold buffers
   * - ``dtf_top_views``
     - 3790c55, flow fc2a1ec, tile views of 00c847a
     - routed, Vt-swap ECO, GDS with the tile's, SIGNOFF FAIL (hold); the
       same figures in the clean ``make signoff`` at fc2a1ec
     - +8.8
     - 0
     - -4.3 at FF on 15 tile-output paths; +3.0 with ``eco_hold.tcl`` on a copy
     - 0 at global route
     - 0 router violations, sign-off routing and DRC pass
     - 959 x 104 um die
   * - ``dtf_top_eco``, development run
     - 3790c55, flow 39f7332, tile views of 00c847a
     - routed, Vt-swap ECO, hold stage (746 hold buffers, 4 band
       repeaters), GDS; its sign-off run was cut off by a stop of the
       machine
     - +12.0 after the Vt-swap ECO, before the hold stage
     -
     - -5.8 at FF before the hold stage; not read after it
     - 0 at global route
     - 0 after the hold stage's routing
     - 959 x 104 um die
   * - ``dtf_top_eco``, ``make signoff`` at 2acb382
     - 3790c55, tile views of the same run
     - the whole flow from an empty ``build/``: hold stage (746 hold
       buffers, 4 band repeaters), GDS with the tile's, SIGNOFF FAIL on one
       port register's skew (62.8 ps, window 58.8) and VDD drop (2.02%)
     - +8.6
     - 0
     - +10.3
     - 0 at global route
     - 0 router violations, sign-off routing and DRC pass
     - 959 x 104 um die, 93.98 mW, an estimate
   * - ``dtf_top_window``, ``make signoff`` at 512b2a5
     - 3790c55, tile views of the same run
     - the whole flow from an empty ``build/``: hold stage in one session
       (750 buffers), clock-window stage (3 Vt swaps), east VDD bump,
       SIGNOFF PASS in all three modes
     - +8.6
     - 0
     - +10.3
     - 0 at global route
     - 0 router violations, sign-off routing and DRC pass
     - 959 x 104 um die, 93.98 mW and VDD drop 1.58%, both estimates
   * - ``dtf_release``, ``make signoff`` at 9cbeec0 (release 1.0)
     - 3790c55, tile views of the same run
     - the whole flow from an empty ``build/``, SIGNOFF PASS in all three
       modes, and again with ``--release``
     - +8.6
     - 0
     - +10.3
     - 0 at global route
     - 0 router violations, sign-off routing and DRC pass
     - database equal to 512b2a5's, 93.98 mW and VDD drop 1.58%, both
       estimates
   * - ``dtf_release_repeat``, ``make signoff`` at 458f5fc on another machine
     - 3790c55, tile views of the same run
     - the whole flow from an empty ``build/``, SIGNOFF PASS in all three
       modes, and again with ``--release``
     - +8.6
     - 0
     - +10.3
     - 0 at global route
     - 0 router violations, sign-off routing and DRC pass
     - figures equal to the release run's, 93.98 mW and VDD drop 1.58%,
       both estimates
   * - ``dtf_top_holdoff``, release 1.1 ECO on the released top
     - 3790c55 with ``eco/flush_holdoff/rtl.patch``, tile views of release
       1.0
     - 109 cells joined to the released ``6_final.odb`` (0 moved, 797 nets
       routed again), 3 Vt swaps, no clock-window swap, SIGNOFF PASS of
       ``dtf_top_holdoff`` in all three modes
     - +8.8
     - 0
     - +6.3
     - not run (ECO routing only)
     - 0 router violations, sign-off routing and DRC pass
     - 959 x 104 um die, 94.00 mW and VDD drop 1.58%, both estimates
   * - ``release_1.1``, ``make signoff`` at ed68d92 (release 1.1)
     - 3790c55 with ``eco/flush_holdoff/rtl.patch``, tile views of the same
       run
     - the whole flow from an empty ``build/``, released top and ECO
       SIGNOFF PASS in all three modes, and again with ``--release``
     - +8.8
     - 0
     - +6.3
     - not run (ECO routing only)
     - 0 router violations, sign-off routing and DRC pass
     - ECO database equal to ``dtf_top_holdoff``'s, 94.00 mW and VDD drop
       1.58%, both estimates
   * - ``dtf_top_answer``, the top laid out again with the ring answer mend
     - 3790c55 with ``eco/flush_holdoff`` and ``eco/ring_answer`` patches,
       tile views of release 1.0
     - the released top flow from synthesis to GDS with release 1.0's west
       pins, SIGNOFF PASS of ``dtf_top_answer`` in all three modes
     - +43.5
     - 0
     - +7.4
     - 0 after global routing
     - 0 router violations, sign-off routing, DRC and LVS pass
     - 959 x 104 um die, 10,136 cells synthesized, 94.05 mW and VDD drop
       1.58%, both estimates
   * - ``release_1.1.1_repeat``, ``make signoff`` at 112230d (release 1.1.1)
     - 3790c55 with ``eco/flush_holdoff`` and ``eco/ring_answer`` patches,
       tile views of the same run
     - the whole flow of all three tops from an empty ``build/``, SIGNOFF
       PASS of ``dtf_top``, ``dtf_top_holdoff`` and ``dtf_top_answer`` in
       all three modes
     - +43.5 (new top; +8.6 and +8.8 for releases 1.0 and 1.1)
     - 0
     - +7.4 (new top; +10.3 and +6.3)
     - 0 after global routing
     - 0 router violations, sign-off routing, DRC and LVS pass
     - figures equal to ``runs/signoff.csv``, release 1.0's database equal
       to the repeat run's, 94.05 mW and VDD drop 1.58%, both estimates
