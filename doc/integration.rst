Integration notes
=================

A fabric is one ``dtf_top`` block, a strip between the core complex (north)
and the uncore (south). The 128-core part carries sixteen of them. These
notes give what the chip team needs to place, supply, clock, time and test
the block. The ports, registers and behaviour are in ``interface.rst`` and
``register_map.rst``.

Placement and pins
------------------

- The block is placed with its north edge against the core complex and its
  south edge against the uncore, in R0. ``core_tap[64t+63:64t]`` lie on
  the north edge over tile t and ``uncore_tap`` likewise on the south edge, in
  bit order from west to east, on M5.
- Every other port is on the west edge: clocks, resets, ``flush_req``, the
  ``cap_`` read-out, the chip ring, the regulator handshake and scan.
- Signals route up to M7 inside the block. M8 and M9 carry the block's power
  mesh under the bumps.

Supplies
--------

The block has three supplies: VDD (always on), VDD_TRIG (switched by the
platform regulator) and VSS. The power intent is in ``upf/dtf_top.upf``.
VDD_TRIG feeds only the tile row. The bump map
(``flow/dtf_top/bump_map.tsv``, generated from the placed database) places
bumps on the chip's 50 um grid in two rows, VDD_TRIG and VSS in a
checkerboard over the tiles and VDD over the west region and on every eighth
column. The block's static drop budget is 2.0% from the bumps at the
workload's power (``plan.rst``, Power).

The regulator must switch VDD_TRIG on ``trig_pwr_req`` and report it on
``trig_pwr_good``. The fabric requests power only after it has seen
``trig_pwr_good`` low, so the regulator must lower ``trig_pwr_good`` once it
has switched VDD_TRIG off. A fall of ``trig_pwr_good`` while the tiles are in
use is taken as a power fault.

Clocks and resets
-----------------

- ``fab_clk`` (1.176 ns) enters at the west edge and is distributed along the
  strip by the block's own tree. Port budgets count from the mean arrival of
  the clock at the port registers, so the chip must balance the neighbouring
  logic's clock to the block's insertion delay. In the routed top the
  clock reaches the port registers 0.96 ns after the pin at SS on average,
  0.68 ns at TT and 0.51 ns at FF (``runs/dtf_top_signoff.rst``).
- ``ring_clk`` (5 ns) is asynchronous to ``fab_clk`` and is used only by the
  ring node at the west end.
- ``fab_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and must be
  held for at least two cycles of their own clock. Either may be asserted
  alone; ``interface.rst`` (Resets) lists what each loses.

Chip ring
---------

The fabric is one node on the chip's byte-wide register ring and is
addressed by hop count, with no strap pins. Every frame passes it in exactly
24 ``ring_clk`` cycles, so the ring's total latency can be computed by the
chip team. The fixed delay holds for a ``fab_clk`` period of up to 2 ns.

Software loads a signature as ``register_map.rst`` (Loading a signature)
describes, with the recovery enables cleared during the load.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``core_tap``
     - ``fab_clk``
     - 530 ps input
   * - ``uncore_tap``
     - ``fab_clk``
     - 470 ps input
   * - ``flush_req``
     - ``fab_clk``
     - 640 ps output
   * - ``cap_data``, ``cap_valid``, ``cap_last``, ``cap_ready``
     - ``fab_clk``
     - 470 ps each way
   * - ``ring_rx_``, ``ring_tx_``
     - ``ring_clk``
     - 2.25 ns each way
   * - ``trig_pwr_good``, resets
     - none
     - asynchronous, synchronized inside

Each port is driven by or drives a register, apart from ``scan_out``, which
is gated by ``scan_mode``, and ``trig_pwr_req``, which is forced on by
``scan_mode``.

Test
----

- Nine scan chains: chain c (0 to 7) runs through the top's own ``fab_clk``
  registers and then chain c of tiles 0 to 7 in order, and chain 8 holds the
  ``ring_clk`` registers. Shift runs at 100 MHz with ``scan_en`` and
  ``scan_mode`` at 1.
- While ``scan_mode`` is 1 the clamps are open and ``trig_pwr_req`` is 1, so
  scan needs VDD_TRIG on. ``scan_out`` is 0 while ``scan_mode`` is 0.
- Memory BIST (March C- over both SRAMs) is started and read through the ring
  (``BIST_CTRL``, ``BIST_STATUS``).

Hand-off views
--------------

``make handoff`` writes, for each level, the GDS, LEF, Liberty at the slow,
typical and fast corners, the netlist, SPEF and SDC under
``build/dtf_tile/handoff/`` and ``build/dtf_top/handoff/``. The SRAM timing
rests on the kit's typical-only view, so figures on SRAM paths are
estimates.
