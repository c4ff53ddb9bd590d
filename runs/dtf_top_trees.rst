Top clock on a trunk and two balanced trees
===========================================

The top's fab_clk tree was rebuilt after the first whole sign-off run
(``dtf_top_signoff``) missed setup by 69.5 ps at SS and hold by 16.2 ps at
FF with 8,347 hold buffers. Both misses came from the spine.

Cause
-----

The spine ran east along the north band with one stop a tile pitch, and
``post_cts.tcl`` padded each branch with BUFx2 chains until every register
saw the clock at about 1.05 ns at SS. A path across the strip shared only
the spine up to its launch stop, so most of its clock path was padding of
its own. The worst setup path of that run (routed, sign-off SPEF, SS)::

    clock_spine_3/Y          0.336 ns   last common point
    launch padding           20 BUFx2, 0.704 ns to the register
    capture padding          14 BUFx2, 0.639 ns to the register
    clock reconvergence pessimism   +41.7 ps

About 1.34 ns of clock path was not common, so the 5% early and late
derates took about 67 ps, nearly all of the miss.

The padding also split the tiles apart across corners. The spine is mostly
wire, whose delay does not scale with the corner, and the padding is all
cells, which do. Balanced at SS, the tile clock pins of the routed spine
spread over 66 ps at SS and 121 ps at FF (``tile_pins.tcl`` on the signed
run's database and SPEF)::

    corner   tile 0   tile 3   tile 5   tile 7   mean of registers
    SS       767.3    824.8    832.8    807.3    962.5 ps
    FF       395.9    472.5    509.9    514.3    513.8 ps

With the view's 148 ps of insertion at FF, tile 5's registers saw the clock
144 ps after the mean arrival that the port budgets count from, and tile
0's 30 ps after it, so the tap inputs of the eastern tiles needed the
most hold buffers. The worst tap-input hold path
(``uncore_tap[325]`` into ``u_tile_5``) took its reference from
``clock_zone_1`` through 23 BUFx2 and its capture through six spine stops.
The reference of an input port shares nothing with the capture in OpenSTA,
so no pessimism was removed on it.

Fix
---

``clock.tcl`` now runs fab_clk from the west port along the north band to
a split buffer in channel 3, four repeaters on the way. From the split,
two binary trees span the strip, built by recursive halving with each
inner node midway over its leaves and a repeater every 100 um:

- the tile tree, in the north band, with a leaf at each tile's clock pin,
  one tile pitch apart, so that every tile sees the same path;
- the register tree, in the south band, with a leaf at the root of each
  stretch's registers (the west end and one stretch per tile), behind a
  common delay at its root.

``post_cts.tcl`` sets the common delay so that the latest register branch
meets the earliest tile (the tile counting its view's 245.7 ps of
insertion at SS), then pads the branches by whole BUFx2 up to the latest
one as before. The isolation stages of the control pipeline, which drive
the clamps on both edges of their tile, are now held in the north band
over the tile's middle rather than in the channel west of it.

The tree builder now clusters leaves within 40 um, against a 72 um leaf
that gave 74.7 ps of clock slew at TT. The flow also repairs slew,
capacitance and timing again on the global router's parasitics
(``SKIP_INCREMENTAL_REPAIR = 0``).

Results at the tree and at global route (first routed run)
----------------------------------------------------------

The common delay took two BUFx2, and the branches were balanced in three
rounds (``4_1_cts.log``)::

    [INFO FLW-0936] Register tree round 0: tiles from 1054.3 ps, registers up to 990.7 ps, 2 delay buffers.
    [INFO FLW-0931] Clock balance round 0: target 1060.7 ps, 16 delay buffers.
    [INFO FLW-0932] Branch clock_gate_feed_0    1 sinks, arrival 1060.7 to 1060.7 ps
    [INFO FLW-0932] Branch clock_gate_feed_7    1 sinks, arrival 1053.6 to 1053.6 ps

.. list-table:: Tile clock pins (ps)
   :header-rows: 1

   * - Tree
     - Parasitics
     - SS spread
     - FF spread
   * - spine
     - sign-off SPEF
     - 65.5
     - 121.0
   * - trunk and trees
     - placement estimate
     - 7.4
     - 5.3
   * - trunk and trees
     - global route
     - 14.4
     - 10.7

Hold repair after the tree inserted 4,215 buffers, against 8,347 on the
spine. Global routing met every layer with no overflow. Its repair then
buffered 141 nets for slew (269 buffers), brought 50 setup endpoints within
the 20 ps margin, and inserted 2,328 more hold buffers, mostly on tile
outputs into the hub link's stage registers and the condition transport's
first stage.

The tap inputs still need buffers at FF, because of the derates rather than
skew. The reference register is reached through the register tree and the
tile pin through the tile tree, about 0.6 ns each at FF, and OpenSTA gives
an input port's reference no common path. Early and late derates on those
two paths leave about 55 ps, of which the tile's own hold arc and the port
buffer cover part. Tile outputs into the top's registers pay the same way,
less the trunk, which they share.

Routed: what the first routed run showed
----------------------------------------

After detailed routing and extraction the first run of the trees read
setup -2.9 ps at SS and hold -37.3 ps at FF, and its tile clock pins had
spread to 38 ps at FF. The leaves were the cause. ``build_tree`` repeated
the wire along the band but not the drop from the band to the leaf, so a
zone root or a clock gate's feed hung up to 100 um from its tree node, with
326 ps of slew on one clock pin at SS. Such a wire's delay follows its
routed layers and detours, and the branches moved by up to 60 ps between
global and detailed routing. The west end's 690 registers also sat under one
local tree, whose sinks spread over 64 ps.

The second run repeats every leaf wire to the leaf itself, splits a
stretch of more than 160 registers into parts for their own local trees,
and balances the branches to the first round's target. That target had
climbed 60 ps over eight rounds, because each overshooting buffer raised it.
The global router's repair then needed 317 hold buffers rather than 2,328.

Routed ECO
----------

``top-eco`` runs ``flow/dtf_top/eco.tcl`` once per round on the routed
database, with the swaps of the rounds before it, and ``eco_apply.tcl``
makes them on the unextracted database. Each change is a threshold-voltage
swap in the cell's own footprint, so no wire moves. The timer crashed when
it expanded paths again after swaps in one session, so each round is a
session of its own. The rounds of the second run (``eco.log``)::

    [INFO FLW-0968] Tiles: tap inputs' hold -28.9 ps at fast, 47 clock cells faster.
    [INFO FLW-0969] Clocks: 3 leaf drivers over 55 ps, 3 faster.
    [INFO FLW-0962] Hold: 15 endpoints under 3 ps, 7 cells slower.
    [INFO FLW-0963] Slew: 40 pins over 300 ps, 20 drivers faster.
    [INFO FLW-0965] 77 cells swapped, 7 pins over 320 ps.

After routing the tile tree ran about 30 ps late against the register tree
at FF, where wire delay weighs more than at SS, so the tap inputs missed hold
by 28.9 ps. The first round takes the 47 cells of the tile tree after the
split (tree nodes, repeaters, the tiles' clock gates, their feeds and
drivers) one flavor faster, which moves the tile pins about 40 ps earlier
at FF and 100 ps at SS, where setup into the tiles still has 31.5 ps.

Routed results
--------------

.. list-table:: Sign-off timing, routed top (spine: ``dtf_top_signoff``; trees: ``dtf_top_trees``)
   :header-rows: 1

   * - Figure
     - Spine
     - Trees
   * - worst setup at SS
     - -69.5 ps, 16 endpoints
     - +31.5 ps (``isolate_q[3]`` into ``u_tile_4``)
   * - worst setup between top registers at SS
     - -69.5 ps, common to ``clock_spine_3`` (336 ps), 41.7 ps removed
     - +56.5 ps, common to ``clock_register_tree`` (454 ps), 59.2 ps removed
   * - worst hold at FF
     - -16.2 ps on 329 tap inputs
     - +0.3 ps (``u_sram_b`` write data)
   * - worst tap-input hold at FF
     - -16.2 ps, ``uncore_tap[325]`` into ``u_tile_5``
     - +12.4 ps, ``core_tap[147]`` into ``u_tile_2``
   * - hold at SS and TT
     - -9.1 and -11.0 ps on one scan path
     - met
   * - hold buffers
     - 8,347
     - 4,589 (4,272 after the tree, 317 at global route)
   * - tile clock pins, spread at SS and FF
     - 65.5 and 121.0 ps
     - 41.7 and 32.0 ps routed, 34.4 and 27.1 ps after the ECO (tiles 6 and 7 early)
   * - port registers against the mean
     - 63 to 68 ps at TT and FF (limit 58.8)
     - within the window at every corner
   * - clock slew at TT
     - 74.7 ps
     - 67.1 ps on two pins of one leaf (limit 60)
   * - slew over 320 ps
     - 133 pins at SS, up to 483 ps
     - 8 pins at SS, up to 479 ps, all on the scan-out return

The tap-input reference shares no clock path with the capture in OpenSTA,
so no pessimism is removed on it in either tree. The tile pins spread again
after routing: tiles 6 and 7 see the clock 20 to 30 ps before the rest,
because the routed eastern half of the tile tree is faster than its
estimate. That spread is within the budgets at every corner, but it is
wider than the 15 ps aimed at, and it stays a point for the next pass.

Sign-off run
------------

The first whole run, on the ECO's database before it had its clock-slew
rounds and before hold could slow a port's buffer, found hold at FF short by 1.5 ps on one scan-in path
(``scan_in[5]`` into ``u_top_regs.cap_trig[44]`` SI) and clock slew of 69.1
ps at TT, and was stopped once its timing had shown them. The ECO then got
the clock-slew round and leave to slow a port's input buffer on hold, and
the database was finished again. A second run was stopped when its clocks
check failed on the clock-slew row that had been taken out of the pending
list too early. The third, ``signoff run signoff/dtf_top.toml -j 12
--record``, took 31 minutes::

    PASS  slack        54 of 54 items passed
    OPEN  clocks       21 of 24 items passed
            fail slew/func/TT: 67.144 ps (at most 60), bypass_data[63]$_SDFF_PN0_/CLK; 2 of 1806 pins over
    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 8 pins over; worst wire3282/A 0.479 ns (at most 0.32)
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN dtf_top (not signed off): 27 passed; open: clocks, electrical

Its figures are recorded in ``runs/signoff.csv``: setup +31.5 ps at SS
and hold +0.3 ps at FF in every mode, port registers within 23.6 ps of the
mean arrival of 0.939 ns at SS, no router marker, mutants 28 of 30 and 19 of
20 (the same three survivors as before). Power on the workload's sustained
stretch is 93.9 mW, of which the eight tiles take 75.2 mW at their own
run's 9.40 mW and the SRAMs 10.8 mW, and the static drop is 1.89% on VDD,
0.74% on VDD_TRIG and 1.01% on VSS. Power and drop rest on the SRAMs'
typical-only view and the 3 mW budget for each, so they are estimates.

The project's own checks on this run's netlists: ``make scan-shift``,
``xprop``, ``bist-netlist`` and ``power-down`` pass. ``make flat-timing``
with all eight tile netlists and their SPEF fails: setup -7.3 ps at SS
(``u_control_pipe.isolate_q[4]`` into ``u_tile_3`` ``hub_in[4]``) and hold
-8.4 ps at SS and -19.8 ps at FF from five ``scan_in`` ports into their
chains' first flops, which the top's own timing reads as met. The flat
session takes the port budgets' reference over all registers, the tiles'
37,000 among them: its reference for ``scan_in[5]`` arrives at 511.2 ps at
FF, where the top's own registers gave 532.8 ps in the first sign-off run
of this database, and the 20 ps is the miss.
The setup difference (the tile's view reads the path at +31.5 ps or more)
was not explained in this pass.

What is left
------------

- Clock slew 67.1 ps at TT on ``bypass_data[63]`` and ``bypass_data[60]``,
  on a leaf of ``clock_zone_7`` that reaches from channel 7 to the east end,
  100 um. The tree builder did not hold its 40 um cluster limit on this
  small zone. A faster leaf driver took 2 ps off.
- Slew up to 479 ps on the first repeater of each scan-out return net. The
  placer put each chain's output gate and kept BUFx2 port buffer in channel
  2, 350 um from its port, and the kept BUFx2 cannot be resized.

Both causes have a fix in the flow that this run did not have: a stretch is
also split when its registers span more than 60 um, and the scan-out gates
and port buffers are held beside their ports for global placement. They
were run through the tree only (``make top-cts``, not routed). There the
register tree got 23 leaves, zone 7 became five parts of at most 17
registers, and 302 cells were held for global placement, 18 more than
before. The register branches then arrived after the tiles, so the tiles
were padded one by one: tiles 0 and 1 fell short of half a 25 ps buffer and
stayed 24 ps ahead of the other six. The balancer now gives a rest of more
than half a step one SLVT BUFx2, which adds a little less than a whole
step. Through the tree again, the tile pins then lay within 3.8 ps, and the
branches within 40 ps including local skew (1,063.6 to 1,103.2 ps at SS),
two small stretches overshooting by about 20 ps. None of this was routed.
