Top clock tree on a spine
=========================

We built the top's fab_clk tree with ``make top-cts`` on the placement of
``dtf_top_pipe`` (RTL 5b57beb), with the tile's views from its placed run
(91.26 um square, written before the tile's own tree).

Structure
---------

``clock.tcl`` builds the tree by hand before the tree builder runs. fab_clk
enters at the west end and drives a spine of nine BUFx16f buffers along
the north band: one at the west end and one stop in each channel, west of
tile t. Each stop drives the next stop and a BUFx8 tap beside it. The tap
feeds the tile's clock gate (``gen_position[t].u_clock_gate.u_icg``)
through a BUFx4, and a BUFx4 root at the centre of that stretch's
registers. A BUFx16f after the gate drives the tile's clock pin. The west
end has a tap and a root of its own. The SRAMs' clock pins are taken off
before the tree. The tree builder is then given only the register roots
and ring_clk (``-clk_nets``), so it builds local trees and leaves the
spine alone.

``post_cts.tcl`` then delays each branch with chains of BUFx2 at its input
until every branch reaches the latest one, eight rounds at most, each with
the legaliser and fresh estimates. A tile branch counts from its clock pin
plus the insertion delay of the tile's slow view, where the view's arcs
contain the tile's tree (a routed view). The current view was written
before the tile's tree, and its clock-to-output arcs (134 ps and more)
are shorter than the insertion it states (379 ps), so the tile is timed at
its pin and balanced as a register. Each SRAM then takes the leaf net of
the register nearest its clock pin, and the SDC is read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
arrival of the built tree, before timing repair.

The first attempt measured its own step from the first delay buffer on
each branch. That buffer replaces the long wire from the spine, so the step
read almost nothing and the branches got up to 3 ns of delay. The step is
now the 25 ps of a BUFx2 in a chain at SS, and each round adds nine tenths
of the shortfall.

Results
-------

The branches reach their registers within 77 ps of each other at SS
(1192 to 1269 ps), of which 59 ps is the local tree at the west end::

    [INFO FLW-0932] Branch clock_zone_west   991 sinks, arrival 1191.9 to 1251.2 ps
    [INFO FLW-0932] Branch clock_gate_feed_3   1 sinks, arrival 1261.6 to 1261.6 ps
    [INFO FLW-0932] Branch clock_zone_7       37 sinks, arrival 1244.1 to 1269.2 ps

The insertion delay is about twice the 500 to 600 ps of the plan. The
spine takes 67 ps a tile pitch, so tile 7's stop is reached after 610 ps,
and the tile's clock pin of the current view loads its driver with 805 fF,
which alone takes 460 ps at SS. The routed tile's clock pin is the input
of its own tree, and most of that delay then goes.

With a 1.2 ns tree, the 5% derates leave about 120 ps of pessimism
between the port budgets' reference register and a tile's clock pin.
Every tap input goes straight into a tile, so hold at the 1,024 tap pins
failed by up to 113 ps at FF. The driver of the 805 fF pin also scales
differently from the BUFx2 chains: balanced at SS, the tile pins arrive
about 140 ps after the registers at FF. Hold repair placed 12,774 buffers
on the tap inputs and stopped at its buffer limit (RSZ-0060) with the
taps' setup already 12 ps short at SS, so the window between the two is
too narrow for buffers alone.

.. list-table::
   :header-rows: 1

   * - run
     - SS WNS (ps)
     - SS TNS (ps)
     - FF hold (ps)
     - hold buffers
     - delay buffers
   * - free placement, after repair
     - -111.0
     - -27715
     - -233, repair stopped
     - 4,218
     - 429
   * - channel registers held, tile balanced at its pin, after repair
     - -11.7
     - -594
     - -50.6 (tap inputs)
     - 12,774
     - 342

Views with the tile's tree
--------------------------

The tile's views with its own tree came next (clock pin 2.3 fF, 200 ps of
insertion at SS and 116 ps at FF, counted into their arcs), and the top
was built again on them from synthesis. ``post_cts.tcl`` took the tile's
insertion from the view::

    [INFO FLW-0930] Tile view: tree 200.47307 ps, shortest clock to output 312.34656 ps, balanced at 200.47307 ps.
    [INFO FLW-0932] Branch clock_zone_west   676 sinks, arrival  986.0 to 1040.9 ps
    [INFO FLW-0932] Branch clock_gate_feed_3   1 sinks, arrival 1039.3 to 1039.3 ps
    [INFO FLW-0932] Branch clock_zone_5       24 sinks, arrival 1023.5 to 1029.7 ps

Every register and every tile's registers behind its clock pin now see
the clock between 986 and 1042 ps at SS, so the insertion delay is about
1.0 ns with 56 ps of spread. The spine to tile 7 is most of it. Hold
repair met its 15 ps margin everywhere with 6,308 buffers, half of them
fewer than before, and setup needed only a handful of moves.

.. list-table::
   :header-rows: 1

   * - run (func mode, estimated wires)
     - SS WNS (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
   * - placed tile views, after repair
     - -11.7
     - -594
     - +28.2
     - not run
     - -50.6
   * - views with the tile's tree, after repair
     - +29.7
     - 0
     - +22.8
     - +333.5
     - +13.0

Not checked here: routed parasitics, which the route record and sign-off
give.
