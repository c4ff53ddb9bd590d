Placed tile with one-hot selects
================================

This run took commit b345b1d through detailed placement with the floorplan
fixed from its own synthesis: 4,280 um2 of cells at 54% needs 7,925 um2, so
the core is 330 rows square, 89.10 um, inside a 91.26 um die. The first run's
core, sized by ``CORE_UTILIZATION``, was 94.07 by 93.96 um and not quite
square. Scan flops again added 7% of area at the floorplan::

    Design area 4280 um^2 54% utilization.
    [INFO FLW-0902] Replaced 4552 flops with scan flops, enable scan_en.
    Design area 4612 um^2 58% utilization.

With a fifth fewer cells, global placement took 5.6 minutes instead of 17,
with less buffering. The routability pass stopped below its target::

    [INFO GPL-0041] Total routing overflow: 1.1629
    [INFO GPL-0042] Number of overflowed tiles: 29 (0.11%)
    [INFO RSZ-0038] Inserted 3745 buffers in 629 nets.
    [INFO GPL-0101]    Iter: 391, overflow: 0.193, keep resizer changes at: 1, HPWL: 157897142
    Design area 4567 um^2 58% utilization.

Setup at SS is met by 11.7 ps. The worst paths are still the merged hub lane
registers, now placed a little closer to the east edge::

    Startpoint: u_hub_port.west_out[4]$_DFF_P_
    Endpoint: hub_east_out[4] (output port clocked by fab_clk)
      229.3   data arrival time
      241.0   data required time
       11.7   slack (MET)

The worst path between registers has 149 ps: the ring stop's read-back, from
``u_ring_stop.address[3]`` through the bank decode and the read multiplexer
into ``u_ring_stop.out_data[1]``. The match path is not among the worst.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (e21a85f)
     - this run (b345b1d)
   * - die (um)
     - 96.23 x 96.12
     - 91.26 x 91.26
   * - placed cells
     - 38,893
     - 31,271
   * - utilization
     - 57%
     - 58%
   * - routing overflow at placement
     - 0.29 (9 tiles)
     - 1.16 (29 tiles)
   * - setup WNS / TNS at SS (ps)
     - +5.0 / 0
     - +11.7 / 0
   * - hold WNS at SS / FF (ps)
     - +13.7 / +3.0
     - +13.7 / +3.0
   * - setup WNS at FF (ps)
     - +127.3
     - +122.1
   * - LVT / SLVT share
     - 10.9% / 0%
     - 17.5% / 0%

Clocks are ideal and wires estimated from placement. Hold is not repaired
before the tree, and no routing was run, so there is no DRC or congestion
figure beyond the placer's overflow. The views written from this database
were replaced by those of the twelve-term run.
