Flat timing against the tile's view
===================================

Flat timing (``make flat-timing``: the top's netlist with all eight tile
netlists and their SPEF, one corner a session) missed on the netlists of run
``dtf_top_trees`` where the top's sign-off, which reads the tile's Liberty
view, passed: setup by 7.3 ps at SS, and hold by 8.4 ps at SS and 19.8 ps at
FF. Two causes were found, and each has a fix.

Hold: the port reference
------------------------

The hold misses were five ``scan_in`` ports into their chains' first flops.
The SDC sets every port budget against the register nearest the mean clock
arrival (``at_mean_arrival`` of the sign-off command's SDC helper). Sign-off
reads the tile as a block, whose registers the helper leaves out, so the mean
is over the top's own registers. Read flat, the same SDC took the mean over
the tiles' 37,000 registers too, and every input budget moved with it (for
``scan_in[5]`` the reference register's clock arrived at 511.2 ps at FF,
record ``dtf_top_trees``).

Fix (``scripts/flat_sdc.tcl``, commit c937fbf): flat timing first writes the
top's constraints at its corner from the top as sign-off reads it (its
netlist and SPEF with the tile's view of that corner), with the reference
register named, and the flat session reads that file. On the netlists of
``dtf_top_trees`` the reference became ``bypass_data[23]`` at SS (mean 937.0
ps) and ``u_cond_pipe.stage1_q[19]`` at FF (mean 571.3 ps), against 939 and
572 ps in that run's sign-off report, and hold read +19.0 ps at SS and +0.35 ps at FF (an SRAM data
input), against the top's sign-off +0.3 ps at FF. Setup stayed -7.3 ps.

Setup: the tile view's scalar checks
------------------------------------

The setup miss was ``u_control_pipe.isolate_q[4]`` into ``hub_east_in[4]`` of
``u_tile_3``. The same path in a session with the tile's view (same netlist,
SPEF and SDC, SS) read +59.7 ps. Both sessions agree up to the tile pin
(arrival 1806.6 ps, capture clock at the tile pin 1779.7 ps). After the pin
the flat path runs through the tile's input hold buffer, its input buffer and
an AO21 into the register (153 ps), whose clock arrives 205.4 ps after the
pin, with a 36.3 ps setup time::

    view:  setup of hub_east_in[4]            -83.2 ps (scalar)
    flat:  153.0 + 36.3 - 205.4 =             -16.1 ps
    difference                                 67.1 ps

``write_timing_model`` writes each input's setup and hold as one scalar,
taken at the transition that its session gives the input. The tile's views
were written with ideal input edges. The top brought 254.9 ps to that pin
(``OA21x2`` driving 30.9 fF of wire), and the tile's hold buffer ``BUFx2``
took 80.5 ps at that input transition. Of the 1,720 tile inputs at SS, 1,548
saw at most 60 ps and 101 more than 100 ps, the worst 277 ps.

Fix (commit 00c847a, with the ECO's side in fc2a1ec):

- ``sdc/dtf_tile/views.sdc`` sets the data inputs' transition to 80 ps for
  the late (setup) side and to 0 for the early (hold) side, so that each
  scalar is the worse end for the top. On the signed-off tile the setup
  values rose by 12 to 29 ps at 100 ps (27 ps on average), and hold stayed
  as it was.
- ``write_views.tcl`` writes the same 80 ps as each data input's
  ``max_transition`` in the view (215 inputs). The top's repair, its timing
  and sign-off then keep every tile input within the range where the view
  holds, instead of trusting it beyond.
- The top's ECO (``eco.tcl``) holds the tile inputs to that limit less 5 ps
  in its slew rounds and counts them in its report.

A routed ECO round with the new view on the database of ``dtf_top_trees``
listed 112 pins over their limits, nearly all tile inputs that that run's
repair never saw limited, which is why the change needs a new placement
rather than an ECO.

The top's own views
-------------------

The tool note on ``write_timing_model`` (it counts a clock port's driving
cell into every arc) applies to the top's hand-off views too: ``func.sdc``
sets a ``BUFx4`` on every input, the clock ports among them. Written from
the signed run's database at SS, the top's view with undriven clock ports
differed from the hand-off one by -11.8 ps on every ``fab_clk`` clock-to-output
and hold value and +9.7 ps on every setup value (ring_clk: -29.6 and +28.5
ps), so the hand-off view was optimistic on setup by that much for a chip that
drives the pin with its own tree. From commit 2bc659a the views are written
from ``sdc/dtf_top/views.sdc``, which leaves the two clock ports undriven;
``func.sdc`` reads as before, and gives the same view as before.

Run
---

Development run ``dtf_top_views``: flow fc2a1ec with the tile's views of
00c847a (the signed-off tile's database, unchanged), the top from synthesis
to GDS at 6 threads, then ``signoff run signoff/dtf_top.toml -j 6`` into
its own folder. It is not the clean ``make signoff`` run, and its tile GDS
was rewritten by the views stage's redo, so its sign-off also fails
``levels`` (no tile run judged that GDS) and with it ``record`` (the tile
power is not counted: 18.6 mW).

- Global route: no overflow. The repair on the router's parasitics found
  33 slew violations, among them the tile inputs over 80 ps, and fixed them
  with 55 buffers; setup +5.2 ps and 283 hold buffers after it.
- Routed ECO (``eco.log``): the tap inputs missed hold by 47.4 ps at FF
  before it, and the tile-tree round made 47 clock cells faster. It ended
  with setup +8.8 ps at SS, hold -4.3 ps at FF, and one pin over 320 ps.
- Sign-off, against the top's own view: every tile input within its 80 ps;
  setup met in every mode and corner; hold -4.3 ps at FF and -4.5 ps at TT
  on 15 endpoints, all from tile outputs (``u_tile_6/hub_west_en[21]`` into
  ``u_hub_link.west_stage_5_6_q[21]``), and -0.2 ps on one SRAM data input
  in ``tiles_off``; clock slew 77.9 ps at TT on ``u_control_pipe.isolate_q[2]``
  (limit 60); slew 344 ps at SS on ``wire1490/A``, a repeater of the top port
  ``hub_east_in[47]`` whose driver the ECO had already made SLVT. DRC, LVS,
  routing, IR, mutants (survivors 2, 26 and 93, as before), coverage,
  gatesim pass.
- Flat timing with the new views and reference: setup +31 ps at SS and +347
  ps at FF (-7.3 ps before), so the view's setup now holds. Hold misses by
  12.9 ps at FF (TNS 0.52 ns) and 6.5 ps at SS, on the same tile-output paths
  that the view reads at -4.3 ps: the view's clock-to-output at the fast
  corner is about 9 ps slower than the flat path through the tile.

Clean ``make signoff`` at fc2a1ec
---------------------------------

``make signoff`` ran from an empty ``build/`` in a fresh clone of fc2a1ec,
in 353 minutes, the tile flow and the
top flow at 8 threads, the tile's sign-off at 4 jobs beside the top's flow,
the top's at 8. The tile's sign-off run: SIGNOFF PASS, 28 checks, with the
figures of its recorded run (setup +1.8 ps, hold +4.6 ps, 9.40 mW, 0.30%).
The top's flow gave the same netlist and SPEF as the development run above
(equal files but for the SPEF's date), and its sign-off run: SIGNOFF FAIL,
27 checks passed, ``slack`` failed (hold, as above), ``clocks`` and
``electrical`` open, ``levels`` and ``record`` passed, power 93.8 mW with
the tiles counted. After it: the hand-off folder with 25 of 25 files,
``make ir-peak`` passed (VDD_TRIG 1.30%, VDD 2.49%, VSS 1.72% at 1.25
times), the floorplan checks and their faults passed, scan shift, four-state,
power-down and BIST simulations passed, and flat timing at SS met setup
(+31 ps) and missed hold (-6.5 ps), which stopped the netlist checks'
target; flat timing at FF, run by hand in the same clone and build, met
setup (+347 ps) and missed hold by 12.9 ps (TNS 0.52 ns). ``make
netlist-faults`` caught all 14 planted faults, and the target ended with two
failed steps, the top's sign-off run and the netlist checks.

What it showed
--------------

Clock arrivals at FF on this run, with the global router's parasitics
(``5_1_grt.odb``, ``estimate_parasitics -global_routing``) and with the
final SPEF after the ECO::

                                   global route    final
    mean over the top's registers     641.0 ps     579.4 ps
    u_tile_0 .. u_tile_7 clock pins   517-522 ps   446-472 ps (tile tree made faster by the ECO)
    bypass_data[23] (register)        681.8 ps     607.0 ps

The router's estimate overstates the registers' clock latency by 60 to 75 ps
at FF, more than the tiles'. The repair at global route then judges hold
against a tile clock that after extraction runs about 50 ps late against the
registers, and the ECO's tile-tree round can only trade the tap inputs'
hold against the hold of the paths from tile outputs. The misses left are
of that second kind.

Hold buffers on the routed database
-----------------------------------

``eco_hold.tcl`` is a routed ECO after the Vt swaps: delay buffers in
front of each endpoint still under its hold target where setup keeps room,
with every other cell locked through legalisation, the wires of the nets
whose pins changed destroyed, global routing incremental, then detailed
routing, fill and the supply connections. Its first form (one ``BUFx2`` on
each endpoint under 3 ps) ran on a copy of this run's ``5_route.odb`` at 4
threads: 36 buffers, the router's incremental run took about an hour on the
loaded machine and ended with 0 violations. Extracted again (``extract_parasitics``
with the kit's rules) and timed with the tile's views, the copy read::

                       before    with the buffers
    hold at FF         -4.3 ps   +3.0 ps
    hold at SS         +10.5 ps  +13.3 ps
    setup at SS        +8.8 ps   +8.1 ps
    flat hold at FF    -12.9 ps  -5.8 ps (u_tile_2 tap[99], hub link)

Flat timing stays 6 to 9 ps below the view-based figure on paths into and
out of the tiles, so a second try aimed at 12 ps, with a chain of buffers
on each endpoint, one for each 7 ps lacking, where setup keeps 30 ps a
buffer: 130 endpoints and 199 buffers on the same copy. The router stopped
after its second pass (292 violations left) on a pin without access point,
``u_capture.sram_wdata_a[52]`` SI, on a net that the ECO had not touched
(DRT-1231). The script is landed as ``make top-eco-hold`` with the settings
of the first try, outside ``top-final``; the next step is to route again
the nets of the cells beside each new buffer, so that the router finds
access, and then to make it a stage.

Tried and not taken
-------------------

- The zone split at 40 um instead of 60 um, for the leaf to
  ``isolate_q[2]``, run to the tree on this run's placement: 75 zones
  instead of 23, many of a single register, and 262 delay buffers against
  79 to balance them. The isolated registers held in the north band need a
  zone of their own instead.

Left for the next run: the estimate of clock wires at global route against
the extraction; the leaf to ``isolate_q[2]``; the repeater chain of the top
input ``hub_east_in[47]``, which needs a buffer, not a faster flavor.
