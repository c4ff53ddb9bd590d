Tile signed off
===============

The first routed tile (``dtf_tile_route``) missed setup at SS by 8 ps on
``tile_rst_n`` and on one hub lane, and the slew limit by 8 ps on the scan
enable and reset trees. Repair on estimated wires had left those paths at
+0.1 ps, and extraction took the rest. This run rebuilt the tile from
synthesis at RTL 6e89f44 (PTERMS 12, unchanged) with ``make tile-handoff``
on eight threads, with three changes to the flow:

- Repair aims 20 ps inside the period (``SETUP_SLACK_MARGIN``) and 15%
  inside the slew limit (``SLEW_MARGIN``).
- The stitching script puts a kept BUFx2 at each ``scan_out`` and joins its
  supplies itself, because global_connect skips a kept cell.
- A scripted ECO stage (``tile-eco``) runs between routing and the final
  stage.

Placement and tree
------------------

After the tree, repair met setup with its 20 ps margin and hold at FF with
its 10 ps margin, with 875 hold buffers, most of them on the scan chains::

    final |  0 |  46 |  5 | ... |   20.226 |  0.0 |  0.0 |  0 | hub_east_out[27]
    final |  0 | 875 |  0 | +1.4% |  10.002 |  0.000 | u_tile_regs.g_bank[2]...field[1]$_DFFE_PP_/SI

Routing
-------

Global routing left no overflow, with M2 the fullest layer at 56%. Repair on
the global routes kept setup at +12.9 ps and added 69 hold buffers. Detailed
routing converged in eight passes and 1 h 38 min on eight threads::

    Number of violations = 19921.
    Number of violations = 4138.
    Number of violations = 3537.
    Number of violations = 90.
    Number of violations = 6.
    Number of violations = 4.
    Number of violations = 4.
    Number of violations = 0.

Slew ECO
--------

The extracted tile met setup and hold in every mode, and left eight
``SE`` pins of configuration bank 25 at 320.4 to 322.3 ps against the
320 ps limit at FF. They hang on one BUFx10 of the ``scan_en`` tree.
``flow/common/eco_slew.tcl`` extracts the routed database with fill cells,
times both corners and gives each driver of a pin over 300 ps the next
faster threshold voltage of the same cell. The flavors share footprint and
pins, so no wire moves::

    [INFO FLW-0950] Round 1: 30 pins over 300 ps.
    [INFO FLW-0952] place7200: BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL.
    [INFO FLW-0950] Round 2: 25 pins over 300 ps.
    [INFO FLW-0954] Swapped 1 drivers, 0 pins over 320 ps.

The first version wrote the database from the session that had extracted
it. Extraction rewrites the wires it reads, and that GDS lost three M2
shapes and showed about 12,000 M2, M3 and V1 rule markers at sign-off. The
extraction session now only lists the swaps, and ``eco_apply.tcl`` makes
them on the unextracted database.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first routed tile (``dtf_tile_route``)
     - this run
   * - setup WNS at SS, func (ps)
     - -8.0
     - +1.8
   * - output setup at SS (ps)
     - -8.0
     - +14.5
   * - hold WNS at FF (ps)
     - +7.6
     - +4.6
   * - worst slew at FF (ps, limit 320)
     - 328
     - 319.7
   * - hold buffers after the tree
     - 881
     - 875
   * - router violations
     - 0 in seven passes
     - 0 in eight passes
   * - cell area (um2, core 7,939)
     - 4,462 (56.2%)
     - 4,462 (56.2%)
   * - LVT / SLVT share
     - 19.6% / 0.5%
     - 19.6% / 0.5%
   * - mean clock arrival SS / FF (ps)
     - 245 / 141
     - 242 / 141

The figures of this run are the sign-off run's below.

Sign-off run
------------

``signoff run signoff/dtf_tile.toml -j 6 --record`` on the final database
ended in SIGNOFF PASS, with 26 checks passed and the rest not applicable
(frozen, macros, antenna, rebuilt, levels, goals, faults, and record, whose
13 figures it wrote to ``runs/signoff.csv``)::

    setup/func/SS   0.001783 ns, tile_rst_n to u_tile_regs.g_bank[21].g_config.u_clock_gate.u_icg/ENA
    hold/func/FF    0.004562 ns, u_delay_line.g_source[42].stage[0]$_DFF_P_/QN to ...field[1]$_DFFE_PP_/SI
    slew/func/FF    0 pins over; worst ...g_bank[25]...field[3]$_DFFE_PP_/SE 0.3197 ns (at most 0.32)
    drop/VDD        0.191 % (at most 0.4), 1.34 mV
    port_skew/func/SS/fab_clk 0.020629 ns (at most 0.0588), mean arrival 0.2455 ns
    power total     3.994 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS dtf_tile: 26 passed

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - output setup at SS (ps)
     - hold at SS / FF (ps)
     - setup at FF (ps)
   * - func
     - +1.8
     - +14.5
     - +20.4 / +4.6
     - +141.4
   * - tiles_off
     - +27.8
     - +14.5
     - +20.4 / +4.6
     - +141.4
   * - shift
     - +7,278
     - +7,229
     - +20.4 / +4.6
     - +7,375

Mutants caught 30 of 30 and 18 of 20 of the control set. The two survivors
(an ``in_valid`` forced high during reset in ``dtf_ring_stop``, and bit 4
of a sequencer's window count) were taken on for better tests after this
run. The scan shift simulation of the final netlist passes all eight chains
with 0011 and random patterns (``make scan-shift-tile``).

Setup at SS is met by 1.8 ps and hold at FF by 4.6 ps, so the tile leaves
little room. Flat timing at the top is where a few picoseconds of hold
inside the tile would show first.

The top was started on the views written after the first version of the
ECO. The views written after the corrected version are byte for byte the
same, so the top's run stands, and only the tile's GDS in it was replaced
ahead of the top's final stage. The tile's LEF is also the same as the one
written from its clock tree stage, which was compared because a top
rehearsal ran on those early views.

Run again on the new bench
--------------------------

The same database was run through ``signoff run signoff/dtf_tile.toml -j
6 --record`` after the bench took the register map's signature-load order
and printed the bounds of its sustained stretch, which the configuration
now takes as the power window. The first of two runs failed only
``record``, on the new power figure, and the second recorded it::

    note: activity is counted from 42457.9 to 45280.1 ns of the run's 46502.9
    SIGNOFF PASS dtf_tile: 27 passed

Power on the sustained stretch is 9.40 mW, against 3.99 mW averaged over
the whole run, and the static drop 0.30% (2.1 mV), within the tile's 0.4%.
Timing, layout and mutant figures are those above.
