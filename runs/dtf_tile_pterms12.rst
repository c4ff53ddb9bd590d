Placed tile at twelve product terms
===================================

The RTL fixed PTERMS at 12 in a package shared with the top (commit
6e89f44). This run took that commit through detailed placement and is the
tile's current database, from which the views were written.

The floorplan was sized again from synthesis: 4,023 um2 of cells at 54%
needs 7,451 um2, so the core is 320 rows square (86.40 um, 53.9%) in an
88.56 um die::

    [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 87.480 87.480 ) um
    [INFO IFP-0104] Effective utilization:                0.539
    [INFO FLW-0902] Replaced 4136 flops with scan flops, enable scan_en.
    Design area 4325 um^2 58% utilization.

Global placement took 3.8 minutes. Its routability pass saw a little more
congestion than at 16 terms, in a core 3 um narrower, and stopped below its
target::

    [INFO GPL-0041] Total routing overflow: 1.4403
    [INFO GPL-0042] Number of overflowed tiles: 36 (0.15%)
    [INFO RSZ-0038] Inserted 3369 buffers in 618 nets.
    Design area 4284 um^2 57% utilization.

Setup at SS is met by 7.9 ps, and the worst paths are once more the merged
hub lane registers (``u_hub_port.west_out[1]`` to ``hub_east_out[1]``, 233.1 ps
of the 241 ps that the budget leaves in the tile). The early sign-off passed
on this database with 30,009 cells on the taps' rows.

.. list-table::
   :header-rows: 1

   * - figure
     - PTERMS 16 (b345b1d)
     - PTERMS 12 (6e89f44)
   * - synthesized cells
     - 32,856
     - 31,560
   * - die (um)
     - 91.26 x 91.26
     - 88.56 x 88.56
   * - placed cells
     - 31,271
     - 30,001
   * - utilization
     - 58%
     - 57%
   * - routing overflow at placement
     - 1.16 (29 tiles)
     - 1.44 (36 tiles)
   * - setup WNS / TNS at SS (ps)
     - +11.7 / 0
     - +7.9 / 0
   * - hold WNS at SS / FF (ps)
     - +13.7 / +3.0
     - +13.7 / +3.0
   * - setup WNS at FF (ps)
     - +122.1
     - +125.9
   * - LVT / SLVT share
     - 17.5% / 0%
     - 19.0% / 0%

Clocks are ideal, wires are estimated from placement, hold is not repaired,
and the tile has not been routed. The views are therefore estimates.
