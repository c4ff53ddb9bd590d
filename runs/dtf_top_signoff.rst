Top routed and run through sign-off
===================================

The top was built from synthesis at RTL 6e89f44 on the views of the signed
off tile (``dtf_tile_signoff``) with ``make top-final top-handoff`` on eight
threads, from three changes to the flow of ``dtf_top_clock``:

- The scan stitching takes the RTL's tie and the flow's port buffer off the
  old net of each ``scan_out``, which drove the port a second time in the
  written netlist, and puts a kept BUFx2 with joined supplies at each port.
- Repair aims 20 ps inside the period and 15% inside the slew limit, as the
  tile's does.
- Each SRAM counts 3 mW in the power and IR checks, and each tile its own
  run's 3.99 mW.

Tree and routing
----------------

``post_cts.tcl`` read the routed tile's insertion from its view and brought
every branch within 80 ps (1,012 to 1,092 ps at SS)::

    [INFO FLW-0930] Tile view: tree 245.72084 ps, shortest clock to output 349.91934 ps, balanced at 245.72084 ps.
    [INFO FLW-0932] Branch clock_zone_west   967 sinks, arrival 1011.8 to 1069.2 ps
    [INFO FLW-0932] Branch clock_zone_4       24 sinks, arrival 1085.9 to 1092.0 ps

Hold repair on the tap inputs took 8,347 buffers and stopped at +1.0 ps,
short of its 15 ps margin (RSZ-0064), with setup at +21.3 ps on estimated
wires. Global routing left no overflow (M2 at 17%, 273,702 um of wire).
Detailed routing took 51 minutes and ended with one marker that it kept
through its last passes, an M4 wire of ``sram_rdata_a[0]`` 24 nm from the
top corner of ``u_sram_b``::

    Number of violations = 3308.
    Number of violations = 355.
    Number of violations = 177.
    Number of violations = 4.
    ...
    Number of violations = 1.

A rehearsal on the tile's clock-tree views and a try with the HB delay
cells freed for hold repair came first. With the delay cells, hold repair
stopped at -24 ps after six buffers (RSZ-0064), so the stock buffers stay.

Sign-off run
------------

``signoff run signoff/dtf_top.toml -j 6`` on this database took 81
minutes and passed 22 checks: lock, size, structure, design, placement,
parasitics, corners, grid, coverage, macros, bench, lvs, power, exceptions,
constrained, sdc, ir, gatesim, mutants, drc, levels (the tile's run says
PASS) and goals::

    drop/VDD_TRIG  0.315 % (at most 2), 2.2 mV at u_tile_1
    drop/VDD       1.4439 % (at most 2), 10.1 mV at u_sram_a.u_macro
    drop/VSS       0.94971 % (at most 2), 6.65 mV at u_sram_b.u_macro
    power total    47.23 mW on the run test=workload, mode func, corner TT
    port_skew/func/SS/fab_clk 0.049177 ns (at most 0.0588), mean 0.9625
    SIGNOFF FAIL dtf_top (not signed off): 22 passed; failed: equiv, rtl, crossings, routing, slack, clocks, electrical, record

The drop and power figures rest on the SRAMs' typical-only view and the
3 mW budget for each, so they are estimates. The clock reaches the port
registers 0.96 ns after the pin at SS on average. Both levels hold 229,949
cells. Record failed because ``runs/signoff.csv`` had no row for the top.
The other failures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup at SS
     - -69.5 ps, 16 endpoints, TNS -469 ps (func); -54.2 ps (``tiles_off``)
     - ``u_control_pipe.isolate_q[3]`` to ``u_hub_link.east_stage_5_6_q[16]``, a long wire that placement estimates read short
   * - slack, hold at FF
     - -16.2 ps, 329 tap inputs, TNS -1,886 ps
     - hold repair stopped at +1.0 ps on estimated wires, and extraction took the rest
   * - slack, hold at SS
     - -9.1 ps on 4 scan paths
     - ``u_capture.entry_link_q[28]`` to ``u_top_regs.cap_trig[44]`` SI
   * - electrical, slew
     - 133 pins at SS up to 483 ps (limit 320)
     - long nets that were buffered for estimated wires only, and no repair after global routing
   * - clocks
     - slew 74.7 ps on 4 pins at TT (limit 60); port skew 63 to 68 ps on ``bypass_data[36]`` (limit 58.8)
     - one leaf of ``clock_zone_7`` spans 72 um, and one port register sits late on ``clock_zone_4``
   * - routing
     - 1 M4 spacing marker
     - the router's last marker beside ``u_sram_b``
   * - equiv, rtl
     - ``u_tile_0/scan_in[0]`` to ``[7]`` differ
     - the stitching rewires tile 0's scan inputs from the RTL's tie to the top chains
   * - crossings
     - 2 entries match nothing
     - a reset entry for ``shift``, which is not searched, and pointer names that synthesis no longer merges

The configuration was corrected for the last two rows: tile 0's scan
inputs are held at the tie's 0 for the comparison under ``[[inserted]]``,
and the crossing entries were trimmed.

A second whole run with the corrected configuration, the rows of
``signoff/pending`` and ``--record`` (``build/signoff/dtf_top_open``)
passed 25 checks, equiv, rtl and crossings among them, and wrote the top's
figures to ``runs/signoff.csv``. Every check that failed there is on the
pending list, and mutants caught 28 of 30 and 19 of 20 with the bench's
new checks::

    SIGNOFF OPEN dtf_top (not signed off): 25 passed; open: routing, slack, clocks, electrical

Own checks on the final netlists
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, tile (``make scan-shift-tile``)
     - pass, 8 chains of 517 with 0011 and random patterns
   * - scan shift, top with eight tile netlists (``make scan-shift-top``)
     - pass, chains 0 to 7 of 4,302 to 4,305 flops and chain 8 of 457, isolation and power-request registers flushed with both values
   * - four-state simulation (``make xprop``)
     - pass, 14 control outputs known in every cycle after reset
   * - flat timing at SS (``make flat-timing-slow``), 276,189 instances
     - setup -70 ps (TNS -631 ps), hold -9 ps
   * - flat timing at FF (``make flat-timing-fast``)
     - setup +282 ps, hold -11 ps (TNS -59 ps)

Flat timing finds the same setup path as the top's own run. At FF it
reads hold 5 ps better than the top does on the tile's views, and on far
fewer endpoints, since the views keep the tile's worst clock arrival for
every tap input.

Timing ECO, tried and stopped
-----------------------------

An ECO on the routed database with fill cells was written and tried twice.
It read an extraction of the database, ran repair_design with the 15% slew
margin and repair_timing for setup on those wires inside an incremental
global route, removed the wires of every net whose pins were added,
resized or moved, and routed those again, with the marker's net routed
again under a small obstruction over the marker. The first try also
repaired hold, with 1,215 more buffers on the tap inputs. Repair reported
its targets met (setup +21.7 ps, hold +8.8 ps, 154 slew buffers), though
with no wire estimate for the nets it added, and the
router's first pass over the changes grew to about 3,000 markers, where
legalization had moved cells under the wires of untouched nets. Neither
try could have finished with a sign-off run in this pass, so both were
stopped, the flow has no ECO stage at the top, and the database above is
the one without it. Removing the wires of the nets next to moved cells as
well, and repairing hold with fewer, larger delays, are the next steps.
