Integration notes
=================

A fabric is one ``dtf_top`` block, a strip of 959.04 x 104.22 um between the
core complex (north) and the uncore (south). The 128-core part carries
sixteen of them. These notes give what the chip team needs to place, supply,
clock, time and test the block. The ports, registers and behaviour are in the
Interface specification and the Ring register map, and the sizes and budgets
are derived in the Jackrabbit-DTF implementation plan.

The block that is handed off is release 1.1.1: release 1.1 with the ring
answer mend, its top laid out again beside release 1.0's tile (release note
1.1.1). Both levels are signed off in all three modes (records
``dtf_release`` for the tile and ``dtf_top_answer`` for the top). Setup,
hold, slew and the port registers' clock window are met at every corner,
clock slew at the typical corner (47.3 ps against 60 ps), and the static
drop is within 2.0% on each rail. The top keeps release 1.0's and 1.1's
ports, pin shapes, pin order and outline, and its supplies, bumps and port
budgets are theirs. Figures of the top below come from its sign-off run
(record ``dtf_top_answer``) unless they name another run.

Placement and pins
------------------

The block is placed in R0 with its north edge against the core complex.
Signals route up to M7 inside the block, and M8 and M9 carry its power mesh
under the bumps. Every signal pin lies on the die edge.

.. list-table:: Pins of the routed top (``make signoff`` at 9cbeec0)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (pin centres)
   * - ``core_tap[511:0]``
     - north
     - M5
     - bits 64t to 64t+63 over tile t, in bit order from west to east, x = 158.8 to 951.1 um
   * - ``uncore_tap[511:0]``
     - south
     - M5
     - as ``core_tap``
   * - ``cap_data[63:0]``
     - west
     - M4
     - y = 40.3 to 58.9 um
   * - ``scan_mode``, ``scan_out[8:0]``
     - west
     - M4
     - y = 51.6 to 52.5 um
   * - ``cap_valid``, ``cap_ready``, ``cap_last``
     - west
     - M4
     - y = 70.1 to 70.3 um
   * - ``trig_pwr_good``, ``ring_tx_data[7:0]``, ``trig_pwr_req``, ``fab_rst_n``
     - west
     - M4
     - y = 73.4 to 87.1 um
   * - ``ring_tx_frame``, ``ring_rst_n``, ``ring_rx_frame``
     - west
     - M4
     - y = 88.5 to 89.1 um
   * - ``ring_rx_data[7:0]``
     - west
     - M4
     - y = 96.5 to 101.7 um
   * - ``ring_clk``, ``scan_en``, ``fab_clk``, ``flush_req``
     - west
     - M4
     - y = 102.8 to 103.1 um
   * - ``scan_in[8:0]``
     - west
     - M4
     - spread from y = 46.8 to 103.2 um

The released flow placed the west pins and the floorplan fixes the taps.
The top that is handed off takes every west pin at release 1.0's place
(``eco/ring_answer/pins_released.tcl``), so its pin boxes are those of the
released LEF. Inside, the tile (``dtf_tile``,
91.26 um square) is placed eight times in one row at y = 6.48 um with a
pitch of 101.088 um.

Supplies and bumps
------------------

The block has three supplies: VDD (always on), VDD_TRIG (switched by the
platform regulator) and VSS. VDD_TRIG feeds only the tile row. The power
intent is in ``upf/dtf_top.upf`` (Power intent, below).

The block takes its supplies from bumps on the chip's 50 um grid, two rows
at y = 27.11 um and y = 77.11 um over the block, in 19 columns from
x = 25 um. An M9 strap of the bump's rail lies under every site. The map is
``flow/dtf_top/bump_map.tsv``, generated from the placed database.

.. list-table:: Bump sites
   :header-rows: 1

   * - Rail
     - Sites
     - Where
   * - VDD
     - 6
     - three over the west region (x = 25, 75 and 125 um) and three over the tile row (x = 225, 625 and 925 um)
   * - VDD_TRIG
     - 16
     - two over each tile, in a checkerboard with VSS
   * - VSS
     - 16
     - three over the west region and the rest of the tile row

The block's static drop was solved from these sites at the workload's power.
At 1.25 times that power, the tile's and the top's drops together read 1.30%
on VDD_TRIG, 1.97% on VDD and 1.90% on VSS, against 3% (``make ir-peak`` in
the whole-target run of release 1.1.1, record ``release_1.1.1``, derived in
the implementation plan under Static drop). The VDD and VSS figures are
estimates, because the SRAM power rests on its typical-only view and the
3 mW budget. The whole block drew an estimated 94.05 mW in that run at the
typical corner: 75.2 mW on VDD_TRIG (eight tiles at 9.40 mW) and 18.8 mW on
VDD, of which the two SRAMs count 10.88 mW.

Clocks
------

- ``fab_clk`` (850 MHz, 1.176 ns) enters at the west edge and is distributed
  along the strip by the block's own tree, balanced over the top's registers
  and the tiles' insertion delay. Port budgets count from the mean arrival of
  the clock at the port registers, so the chip must balance the neighbouring
  logic's clock to the block's insertion delay below.
- ``ring_clk`` (200 MHz, 5 ns) is asynchronous to ``fab_clk`` and is used
  only by the ring node at the west end.
- Scan shift runs both clocks at 100 MHz.

.. list-table:: Mean clock arrival at the port registers (record ``dtf_top_answer``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``fab_clk``
     - 0.916 ns
     - 0.697 ns
     - 0.566 ns
   * - ``ring_clk``
     - 0.157 ns
     - 0.114 ns
     - 0.090 ns

Every port register lies within the 58.8 ps window around the mean at
every corner. The farthest, ``u_recovery.flush_req``, is 24.7 ps from it at
SS, 22.5 ps at TT and 19.3 ps at FF. Release 1.1's top had 0.919 ns at SS,
so the new top's clock reaches its port registers 2.4 ps earlier. The flow's last
stage before the GDS holds the window on the routed database by Vt swaps of
the clock buffers (``flow/dtf_top/eco_clock.tcl``), which made no swap on
the new top.

Inside the top, ``fab_clk`` runs from the west pin on a trunk to channel 3,
where one balanced tree feeds the eight tiles' clock gates and another the
top's registers. Each tile's clock pin is fed from its clock gate in the
channel west of it. The tile's own tree adds 0.25 ns at SS, 0.18 ns at TT
and 0.14 ns at FF (the tile's sign-off ``clocks`` in ``make signoff`` at
9cbeec0), which the top's tree already counts.

Port budgets
------------

Every budget is the time outside the block, from or to the mean clock
arrival above. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs
drive 5 fF.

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
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``fab_clk``
     - 25% of the period each way (2.5 ns at 100 MHz)
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 25% of the period each way
   * - ``trig_pwr_good``, ``fab_rst_n``, ``ring_rst_n``
     - none
     - asynchronous, at most 1.176 ns inside to the synchronizer
   * - ``trig_pwr_req``
     - none
     - at most 1.176 ns inside from its register, sampled asynchronously

Each port is driven by or drives a register, apart from ``scan_out``, which
is gated by ``scan_mode``, and ``trig_pwr_req``, which ``scan_mode`` forces
to 1.

Resets
------

``fab_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each
must be held for at least two cycles of its own clock. Each passes a
two-stage synchronizer, so it acts from the third edge of its clock after the
pin falls. Every output is undefined until the first ``fab_rst_n`` has
acted, so the regulator must ignore ``trig_pwr_req`` until then.

Either reset may be asserted alone. ``fab_rst_n`` powers the tiles down at
once (clamps closed, ring bypassed, ``trig_pwr_req`` 0) and loses every
signature. ``ring_rst_n`` resets only the ring node's ``ring_clk`` side, and
the fabric keeps matching. The Interface specification (Resets) lists what
each loses.

Power-up and power-down
-----------------------

The power-state sequencer at the west end switches the tiles in a fixed
order. Its clamp, bypass, clock and reset controls reach tile t through t+1
register stages, so every step below arrives at tile 7 seven cycles after
tile 0, and each wait covers that spread. The cycle count of each wait is
given in the Interface specification (Power states).

.. list-table:: Power-up, on ``PWR_CTRL.ON`` written 1
   :header-rows: 1

   * - Step
     - Sequencer
     - Regulator
   * - 1
     - waits until ``trig_pwr_good`` is seen low
     - keeps ``trig_pwr_good`` low while VDD_TRIG is off
   * - 2
     - raises ``trig_pwr_req`` and waits, with no time limit, for ``trig_pwr_good``
     - switches VDD_TRIG on, then raises ``trig_pwr_good`` once the rail is within its range
   * - 3
     - starts the tile clocks with the tile reset asserted
     -
   * - 4
     - releases the tile reset
     -
   * - 5
     - stops taking ring frames and waits until the internal ring is idle
     -
   * - 6
     - opens the clamps and takes the tiles into the ring
     -
   * - 7
     - ends the quiesce and sets ``PWR_STATUS.ON``
     -

.. list-table:: Power-down, on ``PWR_CTRL.ON`` written 0
   :header-rows: 1

   * - Step
     - Sequencer
     - Regulator
   * - 1
     - stops taking ring frames and waits until the internal ring is idle
     - keeps VDD_TRIG on
   * - 2
     - closes the clamps, bypasses the tiles and asserts the tile reset
     -
   * - 3
     - stops the tile clocks
     -
   * - 4
     - lowers ``trig_pwr_req``
     - switches VDD_TRIG off, then lowers ``trig_pwr_good``

The regulator must keep VDD_TRIG on while ``trig_pwr_req`` is 1. A fall of
``trig_pwr_good`` while the tiles are up or coming up is taken as a power
fault. The clamps close and the power-down steps follow, with
``PWR_STATUS.FAULT`` set. The fall takes two or three ``fab_clk`` cycles
through the synchronizer. The sequencer then closes the clamps, and those
of tile t close t+1 cycles later (Interface specification, Power states).
The power-down simulation holds the rail for 13 cycles after the fall at
the pin, which covers tile 7. If VDD_TRIG leaves its range sooner, tile
outputs can be unknown for those cycles and ``flush_req`` can rise falsely.
The regulator must therefore lower ``trig_pwr_good`` at least 13 cycles
(15.3 ns) before the rail drops.

Scan
----

- Nine chains. Chain c (0 to 7) runs through 166 to 169 of the top's own
  ``fab_clk`` registers and then chain c of tiles 0 to 7 (517 registers
  each), 4,302 to 4,305 registers in all. Chain 8 holds the 457 ``ring_clk``
  registers.
- Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1, so the
  longest chain shifts in 43 us.
- While ``scan_mode`` is 1 the clamps are open and ``trig_pwr_req`` is 1,
  because the isolation and power-request registers are in the chains. The
  tester must therefore wait for ``trig_pwr_good`` before shifting.
  ``scan_out`` is 0 while ``scan_mode`` is 0.
- Clock gates take ``scan_en`` on their test input.
- Memory BIST (March C- over both SRAMs) is started and read through the ring
  (``BIST_CTRL``, ``BIST_STATUS``).

The chain lengths are those that ``make scan-shift`` shifted through the
final netlists of release 1.1.1 (record ``release_1.1.1``): 4,311 flops on
chains 0 to 6, 4,304 on chain 7 and 457 on chain 8. The flow stitched the
new top's chains again, so they differ from release 1.0's (4,305, 4,302 and
457) and release 1.1's.

Chip ring
---------

The fabric is one node on the chip's byte-wide register ring and is
addressed by hop count, with no strap pins. Every frame passes it in exactly
24 ``ring_clk`` cycles, so the chip team can compute the ring's total
latency. The fixed delay holds for a ``fab_clk`` period of up to 2 ns.
Software loads a signature as the Ring register map (Loading a signature)
describes.

Power intent
------------

``upf/dtf_top.upf`` declares the always-on domain PD_TOP (VDD, VSS) and
PD_TRIG for ``u_tile_0`` to ``u_tile_7`` (VDD_TRIG, VSS), the supply states
and two power states (``functional`` with both rails on and ``tiles_off``
with VDD_TRIG off). Both rails run at the same voltage, so no level shifter
is needed. One isolation strategy for each tile maps the existing clamps:
every output of tile t is clamped to 0, in the parent, by the AND gates of
``gen_position[t].u_clamp`` while ``position_isolate[t]`` is 1. A separate
strategy covers ``scan_out`` of tile 7, which the scan stitching takes to
``scan_out_gate_c`` at the ports, clamped to 0 while ``scan_mode`` is 0. No
isolation cell is inserted, so a tool that reads the file must not insert
any.

What was checked:

- OpenROAD (26Q2) ``read_upf`` was tried on the routed top (``6_final.odb``
  of ``make signoff`` at 9cbeec0, record ``dtf_release``) in a session that
  wrote no database. It stops at the first line, because it sources the file as Tcl
  and knows only a subset of UPF. Command by command, it took
  ``create_power_domain PD_TRIG`` and ``set_level_shifter``, and refused
  ``upf_version``, ``-include_scope``, the supply ports, nets and states,
  the power state table and ``set_isolation`` with ``-elements``.
- Without ``-elements`` it takes ``set_isolation``, but it also took a
  strategy on an unknown domain (warning UPF-0012 only), an isolation signal
  that names no net and a domain of instances that do not exist. So it
  checks the syntax of its subset and none of the names.
- The names were looked up with ``grep`` in the final netlist of
  ``make signoff`` at 9cbeec0 (record ``dtf_release``): ``u_tile_0`` to
  ``u_tile_7`` as ``dtf_tile`` instances, ``scan_out_gate_0`` to
  ``scan_out_gate_7`` and the ``scan_mode`` input each once.
  ``position_isolate[t]`` is a net of the RTL. In the final netlist the
  clamp enable is a buffered OR of ``scan_mode`` and the inverted
  ``u_control_pipe.isolate_q[t]``, under names that synthesis chose, so a
  check of the netlist must be given that net.
- Sign-off takes every supply as on and does not read UPF. The clamps are
  covered by the bench (``+test=power``) and by the power-down simulation of
  the final netlists (``make power-down``), which drives unknown values from
  every unpowered tile.

No power-aware simulation or static check that reads the UPF was run,
since no such tool is installed.

Hand-off views
--------------

``make handoff`` builds each level's views and collects them with both
databases and the UPF under ``build/handoff/``, with the new top (release
1.1.1) and release 1.0's tile. ``make handoff-1.1`` and ``make
handoff-1.0`` collect release 1.1's and release 1.0's tops in the same form
under ``build/handoff-1.1/`` and ``build/handoff-1.0/``. It fails when any of the 25
files is missing or empty, and writes a ``MANIFEST`` with the SHA-256 of
each file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dtf_tile/dtf_tile.odb``, ``dtf_top/dtf_top.odb``
     - final OpenROAD databases
   * - ``dtf_tile.gds``, ``dtf_top.gds``
     - layout, the top's with the tile's merged in
   * - ``dtf_tile.lef``, ``dtf_top.lef``
     - abstracts
   * - ``dtf_tile_CORNER.lib``, ``dtf_top_CORNER.lib``
     - timing models at the slow, typical and fast corners
   * - ``dtf_tile.v``, ``dtf_top.v``
     - final netlists
   * - ``dtf_tile_CORNER.spef``, ``dtf_top.spef``
     - extracted parasitics. ASAP7 has one set of extraction rules, so the tile's three files are the same
   * - ``dtf_tile_MODE.sdc``, ``dtf_top_MODE.sdc``
     - constraints of ``func``, ``tiles_off`` and ``shift`` as the routed level reads them
   * - ``dtf_top.upf``
     - power intent

``make signoff`` at 9cbeec0 collected all 25 files. Run alone on a copy of
the top's views with ``dtf_top_fast.lib`` removed and ``dtf_top.spef``
emptied (``make handoff MAKE=true``, which skips both levels' builds), the
collection named both and failed (record ``dtf_release``). The SRAM timing rests on the kit's typical-only
view, so figures on SRAM paths are estimates.

The Liberty views are OpenSTA timing models (``write_timing_model``), one
corner a session, from the routed database and its extracted wires. Each
input's setup and hold is one scalar, not a table over the input
transition:

- The top's views are written from ``sdc/dtf_top/views.sdc``: the functional
  mode with a ``BUFx4`` driving every data input, as the port budgets assume,
  and ``fab_clk`` and ``ring_clk`` undriven, so that the chip's own clock
  drive is not counted into every arc. A data input driven much slower than
  a ``BUFx4`` into the pin's capacitance needs its own margin.
- The tile's views, which the top reads, take setup at an 80 ps input
  transition and hold at an ideal edge, and give each data input a
  ``max_transition`` of 80 ps, which the top's repair and timing keep (run
  record ``dtf_top_views``).
