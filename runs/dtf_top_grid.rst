Top power grid and bump map against the static drop
====================================================

We estimated the static drop of the top at placement, before any routing,
with ``make top-ir``. It writes the bump map from the database
(``scripts/bump_map.tcl``), places a source on the bump's own M9 strap at
the centre of each bump and 6 um above and below it, and solves each rail
with ``analyze_power_grid`` (``scripts/ir_top.tcl``). Cell power is the
typical corner at the default switching activity. Each SRAM counts 3 mW.
The tile power is an estimate: the first placed tile (96.2 um square) read
20.3 mW at the typical corner and default activity, 2.2 W/mm2, and the
second (91.3 um square, 12 product terms) 17.1 mW, 2.05 W/mm2. Both are
twice the density planned in the architecture.
The limit of the top is 2.0% of the 0.7 V supply (14 mV) at the workload's
power.

The first grid carried the three rails in equal groups of 1.6 um straps on
M8 and M9 and 0.544 um straps on M7 at a 10.8 um pitch. The tiles between
two bump columns drew their current through M8 alone, and the worst tile
read::

    IR VDD_TRIG  u_tile_5  20.61 mV 2.94%

Widening M8 to its 2 um limit with two straps each for VDD_TRIG and VSS in
a group, and M9 to 4 um straps under the bumps, gave 2.005%. Halving the M7
pitch to 5.4 um, so that twice as many straps join the tiles' M6 pins, gave
1.61% on VDD_TRIG. VSS then read 2.26% at tile 0, because VDD took the VSS
site of every fourth bump column over the tile row, and VSS carries the
current of both rails. With VDD on every eighth column only, and VSS given
three straps of each six-strap M8 group, every rail is under the limit.
Feeding VDD from the west end alone left 1.7% at the east end of the bands,
so the two VDD sites over the row stay.

.. list-table::
   :header-rows: 1

   * - grid and map
     - VDD_TRIG worst
     - VDD worst
     - VSS worst
   * - M8 and M9 1.6 um, M7 10.8 um pitch, VDD every 4th column
     - 2.94% (tile 5)
     - not run
     - not run
   * - M8 2 um (2+2+1), M9 4 um
     - 2.01% (tile 5)
     - not run
     - not run
   * - and M7 5.4 um pitch
     - 1.61% (tile 6)
     - 0.90% (SRAM A)
     - 2.26% (tile 0)
   * - and VDD every 8th column, M8 groups 2+3+1
     - 1.67% (tile 6)
     - 1.11%
     - 1.95% (tile 0)
   * - the same grid on the final placement (91.3 um tile, 2.05 W/mm2)
     - 1.40% (tile 1)
     - 0.90% (SRAM A)
     - 1.70% (tile 4)

The first four rows are the first placement (96.2 um tile) at 2.2 W/mm2.
On the final placement the tiles read, in % of the supply:

.. list-table::
   :header-rows: 1

   * - rail
     - tile 0
     - tile 1
     - tile 2
     - tile 3
     - tile 4
     - tile 5
     - tile 6
     - tile 7
   * - VDD_TRIG
     - 1.36
     - 1.40
     - 1.31
     - 1.18
     - 1.31
     - 1.29
     - 1.13
     - 1.22
   * - VSS
     - 1.64
     - 1.30
     - 1.02
     - 1.25
     - 1.70
     - 1.21
     - 1.12
     - 1.31

The bump map of this run (written to ``flow/dtf_top/bump_map.tsv``, 38
sites in 19 columns and two rows) had 16 VDD_TRIG, 17 VSS and 5 VDD sites.
Every tile had two VDD_TRIG sites over it, and two VSS sites except tiles 0
and 4, where VDD took one. The east VDD site was added later, in commit
512b2a5 (record ``dtf_top_window``), so the file now holds 6 VDD, 16
VDD_TRIG and 16 VSS sites. With the first tile (105.8 um pitch) some tiles
had only one VDD_TRIG site, since the tile pitch does not match the 50 um
bump pitch.

Not checked: the drop inside the tile, which has its own 0.4% budget; the
workload's real activity, which the bench gives later and which replaces
the default one here; and current density, which signoff does not judge.
At the planned density of 1 W/mm2 the drops would be roughly half of the
figures above.
