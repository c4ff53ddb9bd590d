Jackrabbit-DTF implementation plan
==================================

The defect-detection fabric watches control signals tapped from one core
complex and flushes the pipeline when a condition loaded in the field
matches, so that errata found after tapeout can be worked around in silicon.
A fabric is a strip about 10:1 between the core complex (north) and the
uncore (south). Eight identical match tiles sit in one row on the switched
rail VDD_TRIG, and the always-on top on VDD holds what must survive a tile
power-down. The detection scheme follows the signal selection, hub and bug
detection units of "Phoenix: Detecting and Recovering from Permanent
Processor Design Bugs with Programmable Hardware" (sections 3.2 and 3.4).

What is seen at the ports and registers is specified in the Interface
specification and the Ring register map. This note gives the sizes,
floorplan, clocking, power and test structure, and how each was derived.
Figures name the run that produced them, and the runs table
(``runs/runs.rst``) gives each run's record. A ``make signoff`` run is named
by its commit. The current figures are those of ``make signoff`` at 9cbeec0,
the run of release 1.0 (record ``dtf_release``).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Signal layers
     - Supply
   * - tile partition
     - ``dtf_tile``
     - ``u_tile_0`` to ``u_tile_7``, all R0
     - M2 to M6
     - VDD_TRIG, VSS
   * - top
     - ``dtf_top``
     - one
     - M2 to M7
     - VDD, VSS (VDD_TRIG passes to the tiles)

M8 and M9 carry power only. The tile is hardened once and placed eight
times.

Tile units
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - tap and hub input registers
     - ``dtf_tile``
     - 128 tap registers, 32 hub input registers with their east or west select
   * - delay compensation
     - ``dtf_delay_line``
     - 160 lines of 7 stages with an 8:1 select into the snapshot register
   * - selection crossbar
     - ``dtf_crossbar``
     - 48 selects of 160:1 into the selection register
   * - logic array
     - ``dtf_match_array``
     - ``PTERMS`` masked product terms and an 8-row OR plane
   * - sequencers
     - ``dtf_sequencer``
     - four, each with a window and a retry counter
   * - hub port
     - ``dtf_hub_port``
     - 32 lanes of 128:1 select with east and west registers and drive enables
   * - ring stop and configuration
     - ``dtf_ring_stop``, ``dtf_tile_regs``
     - the tile's internal ring stop, the register map behind 32 clock gates

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - hub links
     - ``dtf_hub_link``
     - eastbound and westbound links, registers between tiles 2 and 3 and between 5 and 6
   * - clamps
     - ``dtf_clamp``
     - AND gates on every tile output, one instance per tile
   * - condition transport
     - ``dtf_cond_pipe``
     - two stages for the 64 condition bits
   * - recovery
     - ``dtf_recovery``
     - sticky bits, enables and the ``flush_req`` register
   * - capture
     - ``dtf_capture``
     - 256-entry history, read-out with two hold registers, SRAM arbiter
   * - SRAM wrapper
     - ``dtf_sram_256x64``
     - ``fakeram_256x64`` with the BIST select (``u_sram_a``, ``u_sram_b``)
   * - memory BIST
     - ``dtf_mbist``
     - March C- over both SRAMs
   * - ring node
     - ``dtf_ring_node``, ``dtf_async_fifo``
     - chip ring node at ``ring_clk``, request and answer FIFOs, internal ring injection
   * - top registers
     - ``dtf_top_regs``
     - register map of UNIT 0
   * - power-state sequencer
     - ``dtf_power_seq``
     - regulator handshake, tile clock gates, tile reset, clamps, ring bypass
   * - control pipeline
     - ``dtf_control_pipe``
     - one stage per tile position for the sequencer's controls and the top's reset
   * - wrappers
     - ``dtf_sync``, ``dtf_clock_gate``
     - the only places where synchronizer flops and ICG cells appear

Sizing
------

The product-term count was set from the flow's first synthesis of the tile
(``make tile-synth``), counting cells less buffers and ties as sign-off does.
The planned 26,000 cells a tile are met most nearly by 12 terms, the low end
of the accepted 12 to 24, so ``PTERMS`` is 12 (``dtf_pkg``).

.. list-table:: Tile synthesis by product terms (run ``dtf_tile_synth``, commit b345b1d)
   :header-rows: 1

   * - ``PTERMS``
     - cells
     - registers
     - cell area (um2)
   * - 12
     - 31,560
     - 4,136
     - 4,023
   * - 16
     - 32,856
     - 4,552
     - 4,280
   * - 24
     - 36,426
     - 5,384
     - 4,863

Less buffers and ties, the 12-term tile has 27,630 cells (sign-off ``size``
in ``make signoff`` at 9cbeec0).

The crossbar, delay lines and hub selects do not change with ``PTERMS`` and
take about two thirds of the tile. Writing the wide selects as two-level
one-hot selects took the tile from 41,263 to 32,856 cells at 16 terms
(runs ``dtf_tile_first`` and ``dtf_tile_synth``).

Measured sizes
~~~~~~~~~~~~~~

Cells are counted less buffers and ties, as the sign-off size check counts
them, on the synthesized netlists of ``make signoff`` at 9cbeec0.

.. list-table:: Sizes against the first estimates (``make signoff`` at 9cbeec0)
   :header-rows: 1

   * - Figure
     - First estimate
     - Measured
   * - tile cells, 12 terms
     - 26,000
     - 27,630 (31,560 with buffers and ties)
   * - tile registers
     - about 4,600
     - 4,136
   * - tile cell area
     - 3,400 um2
     - 4,023 um2 synthesized (run ``dtf_tile_synth``), 4,462 um2 routed
   * - top's own cells
     - 15,000
     - 8,909 (9,866 with buffers and ties)
   * - top's own registers
     - not estimated
     - 1,806
   * - both levels
     - about 223,000
     - 229,949 (eight tiles and the top's own)

The tile lies 6% above its estimate at the smallest accepted term count, and
the top's own logic 41% below. The RTL holds every unit of both levels, so
the planned sizes are corrected to the measured ones rather than the logic
changed: 27,600 cells a tile and 9,000 of the top's own. The routed top holds
18,978 standard cells, about twice its synthesized count, because hold
repair on the tap inputs and the port paths adds about 4,700 buffers
(3,632 after the tree, 286 after global routing and 746 in the hold stage,
records ``dtf_top_eco`` and ``dtf_release``).

Floorplan
---------

Tile
~~~~

The tile is square. Its core is sized for 54% utilization of the cell area
after scan replacement, because every register becomes an SDFH scan flop at
the floorplan, which adds about 0.073 um2 a register. At 12 terms this gives
a 91.26 um die (run ``dtf_tile_signoff``). Pins are placed by
edge from the data flow and in bit order along each edge, so that a bus lines
up with the same bus of the neighbouring tile.

.. list-table:: Tile pins
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``core_tap``
   * - south
     - ``uncore_tap``
   * - west
     - ``hub_west_in``, ``hub_west_out``, ``hub_west_en``, ``ring_in_*``, ``cond``, ``scan_in``, ``scan_en``, ``scan_mode``, ``tile_rst_n``, ``fab_clk``
   * - east
     - ``hub_east_in``, ``hub_east_out``, ``hub_east_en``, ``ring_out_*``, ``scan_out``

Top
~~~

The strip is derived from the tile's LEF by ``flow/dtf_top/outline.tcl``:

- The tile pitch is the tile width plus the widest channel that keeps the
  pitch on a 0.432 um grid (the common multiple of the site and the M5
  pitch) and the channel at most 10 um.
- A band of 6.48 um above and below the tile row carries the top's port
  buffers, repeaters and the clock trees, so the die is the tile height plus
  13 um.
- The west region holds the two SRAMs stacked in one column with their pins
  (left edge, M4) facing west, to the ring node, capture, recovery, BIST and
  sequencer between them and the west ports. The SRAMs keep a 14 um lane to
  tile 0 so that the rows there keep their taps.
- The west-end logic needs under 2,000 um2, so the length is set by the
  aspect ratio. The strip is stretched to 9.2:1, within the 9:1 to 10:1 aimed
  at, and the extra length goes to the west region, where the SRAMs and the
  west-end logic take their VDD bumps.

.. list-table:: Strip outline (run ``dtf_top_place``, 91.26 um tile)
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 959.04 x 104.22 um, 9.2:1
   * - tile row
     - y = 6.48 um, pitch 101.088 um, R0
   * - channels
     - seven of 9.828 um
   * - bands
     - 6.48 um above and below the row
   * - west region
     - 155.5 um, SRAMs stacked at x = 124.4 um with a 14.4 um lane to tile 0

The strip is longer and taller than the architecture's first estimate of
about 880 x 92 um, because the tile came out at 91 um rather than 80 um.

Ports lie over their tiles: ``core_tap[64t+63:64t]`` on the north edge above
tile t, ``uncore_tap`` likewise on the south edge, and the west-end ports on
the west edge.

Measured targets
~~~~~~~~~~~~~~~~

``make signoff`` runs ``scripts/check_floorplan.tcl`` on each level's placed
database with stitched scan (``make check-floorplan``). The routed figures
are sign-off's, and the SLVT counts are taken from the final netlists of the
hand-off folder. All come from ``make signoff`` at 9cbeec0, and every figure
passed its target.

.. list-table:: Floorplan targets (``make signoff`` at 9cbeec0)
   :header-rows: 1

   * - Target
     - Plan
     - Measured
   * - tile utilization
     - 54% at RTL freeze
     - 54.0% placed (4,285 um2 in 7,939 um2), 56.6% routed (sign-off
       ``utilisation_pct``)
   * - channels between tiles
     - at most 10 um
     - seven of 9.83 um
   * - aspect ratio
     - 9:1 to 10:1
     - 959.04 x 104.22 um, 9.20:1
   * - SLVT share, tile
     - at most 25%
     - 0 of 30,022 cells placed, 175 of 31,768 final (0.55%)
   * - SLVT share, top's own cells
     - at most 25%
     - 48 of 13,743 cells placed, 129 of 18,978 final (0.68%)

Utilization counts cells and taps over the core, without fill. The routed
tile reads above 54% because the clock tree, hold buffers and repair after
placement add cells. SLVT comes only from repair, clock balancing and the
routed Vt-swap stages, since synthesis maps to RVT and LVT alone.

Latency
-------

The latency table, the link stage count *s* for every tile pair and the
alignment rule are in the Interface specification (Latency, Hub links). A local
condition with delay 0 flushes at E7 and a far-end one at E11.

Clocking
--------

``fab_clk`` enters at the west end and runs on a repeated trunk in the north
band to channel 3, near the middle of the strip. There it splits into two
balanced binary trees over the eight tile positions: one in the north band to
the tiles' clock gates (``gen_position[t].u_clock_gate``), one in the south
band to a root for the registers of each zone of the strip (the west end and
each tile position). Each zone's root has a pad of delay buffers, so that
the top's registers see the clock when the tiles' registers do behind the
insertion delay of the tile view, west-end port registers included. Paths
between the top's registers then share the trunk and that delay. Every tile
clock pin has the same path when the tree is built
(``runs/dtf_top_trees.rst``). The routed Vt-swap stage may then make
tile-tree cells faster for hold on the tap inputs.

Port budgets count from the mean clock arrival at the port registers, which
must lie within 5% of the period (59 ps) of that mean, so the insertion
delay does not eat the port budgets. The zone pads are sized on placement
parasitics, so after routing the stage ``top-eco-clock`` gives the clock
buffers of any port register more than the window less 10 ps from the mean
a threshold voltage of the same cell that moves it back, at SS, TT and FF in
turn. In ``make signoff`` at 9cbeec0 it made three swaps, and the furthest
port register lies 40.7 ps from the mean at SS (record ``dtf_release``). The
routed top's insertion delay is given in the integration notes.
``ring_clk`` is local to the ring node at the west end.

Timing budgets
--------------

.. list-table:: Tile port budgets (``sdc/dtf_tile/ports.sdc``)
   :header-rows: 1

   * - Ports
     - Outside the tile (ps)
     - Derivation
   * - ``core_tap``
     - 590 in
     - 530 ps outside the top and 60 ps for the top's port buffer and band
   * - ``uncore_tap``
     - 530 in
     - 470 ps outside the top and the same 60 ps
   * - ``hub_*_in``
     - 880 in
     - 639 ps in the top for a clamp, three lane multiplexers and three tile pitches
   * - ``hub_*_out``, ``hub_*_en``
     - 900 out
     - the output registers keep 241 ps to the pin
   * - ``cond``
     - 900 out
     - the top has the clamp and the wire to its first transport stage
   * - ``ring_in_*``, ``ring_out_*``
     - 200 in, 200 out
     - channel registers across a channel of at most 10 um
   * - ``tile_rst_n``
     - 600 in
     - from the control pipeline's stage for that tile position, which the
       placement script holds in the channel west of the tile

The match path (selection register through masks, terms, OR plane and
sequencer to the condition register) is one cycle: 1.176 ns less 35 ps of
uncertainty and the 5% derate.

Power
-----

The tiles sit on VDD_TRIG, which the platform regulator switches, and the top
on VDD (``upf/dtf_top.upf``). Isolation is the RTL clamps in the top under
the power-state sequencer, and no kit cell is added for it.

Peak power
~~~~~~~~~~

Peak power is that of the sustained workload, the bench run
``+test=workload``. It loads a signature into every tile in which each of the
12 product terms cares for at least three match inputs and feeds the OR
plane, drives random taps, and arms capture for 2,400 cycles, so one entry is
written every cycle. Sign-off's power check simulates this run on the final
netlist with extracted wires at the typical corner (0.70 V) in ``func``.

.. list-table:: Power of the workload run's sustained window (``make signoff`` at 9cbeec0; rails as ``make ir-peak`` splits them)
   :header-rows: 1

   * - Level and rail
     - Power (mW)
   * - tile, own run (activity of ``u_tile_0``)
     - 9.402
   * - top, VDD_TRIG (eight tiles at their own run's power)
     - 75.20
   * - top, VDD (own cells 7.92, SRAMs 5.43 and 5.44), estimate
     - 18.80
   * - top, total (sign-off ``power``), estimate
     - 93.98

The SRAM power is an estimate. The kit gives ``fakeram_256x64`` a typical
view only, whose clock and leakage power is 2.43 and 2.44 mW in this run
(``power/instances.tsv`` of the top's sign-off folder), and sign-off adds
the 3 mW of the power budget to that, so each SRAM counts about 5.44 mW,
more than the 3 mW budget alone. The SRAMs carry 10.88 of the
18.80 mW on VDD.

Sign-off counts the activity from 42,457.9 to 45,280.1 ns of the run's
46,502.9 ns, the sustained part that the bench marks, so the figures above
are the sustained workload's, that is peak power, and not an average over
power-up, the signature load and the read-out.

Bumps
~~~~~

Bumps lie on a 50 um grid in two rows over the strip. Over the tile row
VDD_TRIG and VSS alternate in a checkerboard, and VDD takes only the sites
its own drop needs. The map is generated by ``scripts/bump_map.tcl`` from
the placed database (``flow/dtf_top/bump_map.tsv``). It has 38 sites in 19
columns: 6 VDD, 16 VDD_TRIG and 16 VSS. VDD takes a site over the row only
on every eighth column and on the east column, where the bands and the
top's east logic end (with the last VDD site at x 625 um, VDD dropped 2.02%
at the east end in ``make signoff`` at 2acb382; record ``dtf_top_window``).

.. list-table:: Bump sites over each tile (``flow/dtf_top/bump_map.tsv``)
   :header-rows: 1

   * - Region
     - VDD_TRIG
     - VSS
     - VDD
   * - west region
     - 0
     - 3
     - 3
   * - tiles 0, 4 and 7, each
     - 2
     - 1
     - 1
   * - tiles 1, 2, 3, 5 and 6, each
     - 2
     - 2
     - 0

The drop was estimated at placement from this map without the east VDD
site, before routing, with the tile's placed power (17.1 mW a tile at the
typical corner and default activity, about twice the planned density) and
3 mW for each SRAM. The worst
tile read 1.40% on VDD_TRIG and 1.70% on VSS, and the worst VDD load 0.90%,
all under the top's 2.0% (run ``dtf_top_grid``). The routed grid, solved at
the workload's activity, replaced these estimates (Static drop, below).

Static drop
~~~~~~~~~~~

The static drop limit is 3% at 1.25 times peak power, which is 2.4% at the
workload's power. Of it, 0.4% goes to the tile (its pins to its cells) and 2.0%
to the top (bumps to the tile pins for VDD_TRIG, bumps to the cells for VDD).
A tile's drop and the top's drop to that tile's pins add on VDD_TRIG and on
VSS. VDD feeds the top's own cells and the SRAMs only.

Sign-off's ``ir`` check solves each rail at the power check's figures, so its
drops are those of the workload run, and the drop at 1.25 times that power
is 1.25 times the drop, since the grid is linear. ``make ir-peak``
(``scripts/ir_peak.py``) reads both levels' sign-off folders, adds the
levels' drops on each rail, scales them and holds the sum to 3%. It fails on
a missing file, a figure it cannot read, or power figures of different runs
at the two levels (``make ir-peak-faults`` plants each of these). Both levels'
figures are those of ``make signoff`` at 9cbeec0, and drops are percentages
of the typical corner's 0.70 V.

.. list-table:: Static drop at 1.25 times peak power (``make ir-peak`` in ``make signoff`` at 9cbeec0)
   :header-rows: 1

   * - Rail
     - Tile (%)
     - Top (%)
     - Sum (%)
     - At 1.25 times (%)
     - Limit (%)
     - Growth left
   * - VDD_TRIG
     - 0.302
     - 0.741
     - 1.043
     - 1.304
     - 3.0
     - 2.30 times
   * - VDD, estimate
     - none
     - 1.578
     - 1.578
     - 1.973
     - 3.0
     - 1.52 times
   * - VSS, estimate
     - 0.233
     - 1.289
     - 1.522
     - 1.902
     - 3.0
     - 1.58 times

The VDD and VSS figures rest on the SRAMs' view and budget, so they are
estimates. VDD_TRIG carries no SRAM. Each level's share is within its own
budget (tile 0.302% of 0.4%, top 1.578% of 2.0% on VDD, the closest). Before
the east VDD bump (``make signoff`` at 2acb382) the top's VDD drop was
2.02%, over its share. The
last column is how far the power at 1.25 times peak may still grow before a
rail reaches 3%.

Test
----

Full scan: the tile has 8 chains. Top chain c (0 to 7) runs through the
top's own ``fab_clk`` segment and then chain c of tiles 0 to 7 in order.
Chain 8 holds the ``ring_clk`` registers. Scan outputs are gated by
``scan_mode``. While ``scan_mode`` is 1 the clamps are open and
``trig_pwr_req`` is held on, so scan needs VDD_TRIG on. Clock gates take
``scan_en`` on their test input.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Top
     - Tile
   * - ``func``
     - both clocks at speed
     - ``fab_clk`` at 1.176 ns
   * - ``tiles_off``
     - clamps closed and ring bypassed by case analysis
     - clocked with ``tile_rst_n`` held asserted (the power-up and power-down window)
   * - ``shift``
     - ``scan_en`` and ``scan_mode`` at 1, clocks at 10 ns
     - the same

Release 1.1
-----------

Release 1.1 adds the flush holdoff (``REC_HOLDOFF`` and ``REVISION``,
Interface specification, Flush holdoff) to the released top as
an ECO on its routed database. The tile, its views and its GDS are release
1.0's. The released ``rtl/``, ``model/``, ``tb/`` and ``design.json`` stay
as they are, so ``make`` still builds release 1.0, and the change lives in
``eco/flush_holdoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Role
   * - ``rtl.patch``, ``model.patch``, ``tb.patch``, ``design.patch``
     - the 1.1 RTL, reference model, bench and design description, applied
       by ``make holdoff-src`` to a copy in ``build/flush_holdoff/src``
   * - ``holdoff_logic.v``, ``synth_logic.tcl``
     - the counter, decode and read-back logic, written against the released
       registers' outputs and synthesised on its own
   * - ``eco.tcl``
     - the edit of the routed database
   * - ``start.py``
     - accepts the rebuilt released top as the start
   * - ``holdoff.mk``
     - the stages, as the top's flow variant ``holdoff``

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Output (``results/asap7/dtf_top/holdoff``)
   * - ``holdoff-synth``
     - patched RTL, the released flow's synthesis
     - ``1_2_yosys.v``, the ECO sign-off's ``files.synth``
   * - ``holdoff-logic``
     - ``holdoff_logic.v``
     - ``build/flush_holdoff/logic/logic.json``
   * - ``holdoff-edit``
     - the released ``6_final.odb`` once its sign-off passed
     - ``5_3_fillcell.odb``
   * - ``holdoff-swap``
     - the released Vt-swap rounds (clocks, setup, hold, slew)
     - ``5_route_swap.odb``
   * - ``holdoff-clock``
     - the released clock-window sessions at SS, TT and FF
     - ``5_route.odb``
   * - ``holdoff-final``, ``holdoff-handoff``
     - the flow's finish, GDS with the tile merged in, and the views
     - ``6_final.*``, ``build/dtf_top/handoff_holdoff``

The change list comes from the RTL difference, not from a comparison of
netlists, because the flat synthesis numbers every gate afresh and the
released netlist also holds scan, repair, hold and clock cells. The logic
joins the released netlist at pins found from register names:

- the D input of ``u_recovery.flush_req``, whose released logic (the reset
  and the OR of enabled matches) is ANDed with "counter at 0",
- the D inputs of ``u_ring_node.inj_data``, where the fourth word of a top
  read is loaded. The released read mux gives 0 at 0x002 and 0x030, so the
  new read values are ORed in there,
- the QN outputs of the ring node's register bus (``reg_write``,
  ``send_address_high``, ``send_address_low``, ``reg_wdata``, ``sending``,
  ``send_word``, ``send_top``, ``send_write``),
- the buffer of ``fab_rst_sync_n``'s tree nearest the new cells.

The sixteen registers (``u_recovery.holdoff_q`` and
``u_top_regs.rec_holdoff``) are scan flops named as the patched synthesis
names them. They take the clock of the ``u_recovery`` register nearest the
joined pins whose leaf drives no port register, and the place before that
register in its scan chain, so they clock with it and the port registers'
clock window does not move.

Placement and routing follow the released hold stage. The fillers are
removed, every start cell is locked, the new cells start at the mean of
the pins they join and are legalised with a site of padding on each side,
and the fillers go back after routing. The nets of the new cells, the
joined nets and those of every cell within 1 um of a new cell lose their
wires and are routed again. A session that stops on a pin without access
point (DRT-1231) is run again with that pin's net added, up to three times.

ECO bounds
~~~~~~~~~~

The ECO sign-off (``signoff/dtf_top_holdoff.toml``) holds these as goals:

- Cells added: the 16 registers and the 93 cells of the logic's own
  synthesis, so at most 109. The swap and clock-window stages change cell
  flavours in place and add nothing.
- Cells moved: 0. No start cell may move or be removed.
- Nets routed again: the 109 new nets (68 inside the logic, 16 register
  outputs, 25 into D inputs), the 43 joined nets (the 40 register and reset
  nets, the clock leaf, the scan enable and the scan point's old net), and
  the nets of the new cells' neighbours. The neighbours are about 3.5 cells
  for each new cell with up to two signal nets each, so the bound is
  109 + 43 + 2 x 3.5 x 109, about 915, taken as 900.

Ring answer mend
----------------

Release 1.1 answered some frames that it had executed with ``ACCEPTED``
clear, in two ways, and software retries such a frame, so it acted twice:

- The ring node executed a frame for the top as it sent the frame's
  ``DATA`` word into the internal ring, and took the answer from the frame's
  return through the tile positions. When the clamps closed on a power
  fault, the words inside a tile position were dropped, so the frame never
  returned and left not accepted after its write had been done.
- The ring side numbers every frame that it pushes into the request FIFO,
  including frames that the ``fab_clk`` side then discards in a quiesce,
  while a frame lost in a tile stayed in the ``fab_clk`` side's list of
  frames in flight. A later frame with the same two low tag bits as a lost
  one was matched to the lost frame's entry, its answer went to the ring
  side with the wrong tag, and it left not accepted.

The mend is in the ring node alone (``eco/ring_answer/rtl.patch``):

- A frame for the top travels the internal ring like a frame for a tile,
  marked in the node's list of frames in flight, and is executed when it
  comes back whole and its answer is taken. The address comes from the
  returning ``ADDR_HI`` and ``ADDR_LO`` words, a write takes its data from
  the returning ``DATA`` word and takes effect at the next edge, and a read
  returns the register's value in the answer. A frame that the clamps drop
  is therefore never executed, and its answer is ``ACCEPTED`` clear.
- Once the quiesce reports the internal ring empty (32 cycles with no word
  sent, above the 29-cycle transit), every frame still on the list was lost,
  and the list is cleared. After every power-down the list is empty, so the
  two low tag bits again name exactly one frame in flight. The report now
  also waits for the word sent in its own cycle, which a quiesce that starts
  in the cycle after a frame was sent would otherwise miss for one cycle,
  and the clear would drop that frame.
- When the sequencer acts on a fall of ``trig_pwr_good`` with ``ON`` set
  (the ``FAULT`` pulse), every frame still in the internal ring is dropped
  from the answer path, as a FIFO clear drops it. Execution on return would
  otherwise let a write sent before the fault act up to 12 cycles after it,
  so that a clear of ``FAULT`` or a set of ``ON`` undid the fault. Frames for
  a tile that were executed lose their effect with the tile's power.
- The answer of a returning frame is taken only when the answer FIFO has
  room, the ``fab_clk`` side is out of its reset handshake, no power fault
  is being acted on and the frame was kept through any FIFO clear, and a
  frame for the top is executed in exactly those cycles. ``ACCEPTED`` set
  thus always means executed.

Execution on return moves a frame for the top later by its transit through
the internal ring (up to 29 cycles), which the D budget already holds for
frames for a tile, so the chip ring's timing is unchanged. Frames for the
top still need the internal ring, so with the tiles off they pass the
bypass registers, and in a quiesce they are answered not accepted, as
before.

A reset undoes a frame's effect rather than its answer: ``fab_rst_n``
returns every register that a frame can write to its reset value and
clears the answer path, so a frame executed in the cycles before
``fab_rst_n`` acts leaves not accepted, and reads back as not executed.

Layout
~~~~~~

The mend changes the top's netlist inside the ring node's ``fab_clk`` side
(about 30 registers and their logic, and the ``FAULT`` pulse as a new input),
and a read of a top register now
passes the read mux on the return path. An edit of the routed release 1.1
database would have to join a second copy of the read mux to the
registers of ``dtf_top_regs``, ``dtf_recovery`` and ``dtf_capture``, because
the released read mux feeds only the injection's word multiplexer and the
released synthesis keeps no net named for its output (``reg_rdata`` is gone
from ``1_2_yosys.v``). The top is therefore laid out again from
release 1.1's sources with the mend, by the released top flow in its own
work folder (``make answer-final``, ``build/dtf_top_answer``), with release
1.0's tile views and GDS. The west pins are fixed at release 1.0's places,
so the new top keeps the released abstract: ports, pin shapes, pin order and
outline are held by ``[frozen]`` in ``signoff/dtf_top_answer.toml`` against
release 1.0's top as ``make`` rebuilds it.
