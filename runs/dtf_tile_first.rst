First placed tile
=================

The first run took the tile RTL of commit e21a85f at PTERMS 16 through
synthesis, floorplan and detailed placement (``make tile-place``), at the real
1.176 ns clock, with scan flops, the 36 clock gates, 5% derates and 35 ps of
setup uncertainty. Slack was read afterwards with ``make tile-report``, one
corner a session, in the functional mode.

Synthesis gave 41,263 cells and 4,779 um2, of which 4,552 registers. The
floorplan was then still sized by ``CORE_UTILIZATION = 54``, which gave a core
of 94.07 by 93.96 um. Replacing the registers by SDFH scan flops raised the
floorplan's own count from 54% to 58%::

    Design area 4780 um^2 54% utilization.
    [INFO FLW-0902] Replaced 4552 flops with scan flops, enable scan_en.
    Design area 5111 um^2 58% utilization.

Timing-driven global placement removed the synthesis buffers and repaired
the high-fanout configuration, scan enable and reset nets::

    [INFO RSZ-0038] Inserted 4616 buffers in 588 nets.
    [INFO GPL-0041] Total routing overflow: 0.2938
    [INFO GPL-0101]    Iter: 383, overflow: 0.194, keep resizer changes at: 1, HPWL: 160069270
    Design area 5005 um^2 57% utilization.

Detailed placement left no violation. The worst setup path at SS is a hub
lane register that drives both edges::

    Startpoint: u_hub_port.west_out[30]$_DFF_P_
    Endpoint: hub_east_out[30] (output port clocked by fab_clk)
      236.0   data arrival time
      241.0   data required time
        5.0   slack (MET)

The RTL keeps one lane register for each edge, but flat synthesis merged the
two copies (only ``u_hub_port.west_out[*]`` is left in the netlist), so one
flop in the middle of the tile drives pins 94 um apart. It meets the 241 ps
that the hub budget leaves in the tile, with 5 ps to spare. The match path
from the selection register to the condition register is far from critical.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - detailed placement
   * - cells
     - 41,263
     - 38,893
   * - cell area (um2)
     - 4,779
     - 4,969
   * - utilization
     - 54%
     - 57%
   * - setup WNS at SS (ps)
     -
     - +5.0
   * - setup TNS at SS (ps)
     -
     - 0
   * - hold WNS at SS / FF (ps)
     -
     - +13.7 / +3.0
   * - setup WNS at FF (ps)
     -
     - +127.3
   * - SLVT share
     - 0%
     - 0%

Clocks are ideal until the tree is built, and hold is not yet repaired. The
tile was not routed, so no DRC count exists. The RTL moved on to one-hot
selects (b345b1d) while this ran, so the run that followed used that commit.
