Release 1.0
===========

Release 1.0 of the Jackrabbit-DTF fabric is commit 9cbeec0. Its figures come
from one ``make signoff`` from a clean checkout of that commit with an empty
``build/``, run on this machine's 15 cores at fixed thread counts on
22 December 2026 from 01:08 to 06:26 UTC (318 minutes, 0 failed steps).
On that build we then ran each level's sign-off command again with
``--release``, which applies the release bars and allows nothing open, and
in a run of its own with ``--record``, which wrote the figures to
``runs/signoff.csv``. The record of the run is ``runs/dtf_release.rst``.
The commits after 9cbeec0 change the README, ``doc/`` and ``runs/`` only,
so the release builds the same design. The release run's databases, netlists
and views are equal byte for byte to those of the previous clean run at
512b2a5.

The release was built again from a clean checkout of 458f5fc, which changes
only documents against 9cbeec0, on the machine that replaced the release
run's. It took 187 minutes with 0 failed steps and gave the same verdicts
and figures, and both levels passed ``--release`` again (record
``runs/dtf_release_repeat.rst``).

Sign-off
--------

.. list-table:: Sign-off command, release run
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``--release``
     - Setup at SS
     - Hold at FF
     - Power at TT
     - Worst static drop
     - Die
   * - ``dtf_tile``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - +1.8 ps
     - +4.6 ps
     - 9.40 mW
     - 0.30%
     - 91.26 um square, 8,328 um2
   * - ``dtf_top``, modes ``func``, ``tiles_off``, ``shift``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - +8.6 ps
     - +10.3 ps (estimate, SRAM path)
     - 93.98 mW (estimate)
     - VDD 1.58% (estimate)
     - 959.04 x 104.22 um, 99,951 um2

Both levels pass DRC, LVS and the routing checks, and the top's port
registers lie within 40.7 ps of their mean clock arrival at SS against a
window of 58.8 ps. Every target with its figure is in the README's table.

Project checks
--------------

.. list-table:: Checks of the same target on the final netlists and databases
   :header-rows: 1

   * - Check
     - Result
   * - hand-off folder (``make handoff``)
     - 25 of 25 files, with the UPF
   * - flat timing, the top with eight tile netlists and SPEF
     - setup +21 ps at SS and +332 ps at FF, hold +23 ps at SS and +5 ps
       at FF
   * - static drop at 1.25 times peak (``make ir-peak``)
     - VDD_TRIG 1.30%, VDD 1.97%, VSS 1.90% against 3% (VDD and VSS
       estimates)
   * - floorplan (``make check-floorplan``)
     - pass at both levels: tile 54.0% placed, channels 9.83 um, aspect
       ratio 9.20:1
   * - scan shift, every chain at both levels
     - pass
   * - four-state simulation of the top
     - pass
   * - power-down simulation with the eight tile netlists
     - pass
   * - March C- on both SRAMs
     - pass
   * - planted faults of the checks above
     - 14 of 14 caught, and ``make ir-peak`` and the floorplan checks
       caught their own

Deliverables
------------

``make handoff`` builds from a clean checkout both levels' databases and
GDS, the LEF, Liberty at the slow, typical and fast corners, the netlists,
SPEF and the SDC of each mode, and collects them with ``upf/dtf_top.upf``
under ``build/handoff`` with a SHA-256 manifest. Nothing generated is
committed. The integration notes give pins, supplies, bumps, clocks, port
budgets, resets, the power sequence, scan and the views.

Open items
----------

``signoff/pending`` is empty, so no sign-off item is open. These limits of
the release stand, each with its figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Why it stands
   * - SRAM view
     - top power 93.98 mW, of which 10.88 mW in the SRAMs; VDD drop 1.58%
       and VSS 1.29% (1.97% and 1.90% at 1.25 times peak); top hold +10.3
       ps at FF on ``u_sram_b`` ``wd_in[47]``
     - ``fakeram_256x64`` has a typical view only. Its timing takes a 10%
       derate at the slow and fast corners, and its power is the view's
       2.43 and 2.44 mW plus the 3 mW budget, so these are estimates.
   * - thin margins
     - tile setup +1.8 ps at SS, tile slew 319.7 ps at FF against 320 ps,
       flat hold +5 ps at FF
     - met at sign-off, with little left for a change of views or
       extraction
   * - power intent
     - OpenROAD ``read_upf`` takes 2 of the file's commands and checks no
       names
     - no power-aware simulator or static checker is installed. The clamps
       are covered by the bench and the power-down simulation of the final
       netlists (integration notes, Power intent).
   * - mutants
     - top 28 of 30 and 19 of 20, tile 30 of 30 and 19 of 20
     - no test at the ports was found for the four survivors (README,
       Status). They are above the bars of 26 of 30 and 14 of 20.
   * - line coverage
     - top 744 of 746 lines and 303 of 304 branches
     - the uncovered lines are the power-state sequencer's ``default``
       branch (``rtl/dtf_power_seq.sv``, lines 225 and 226), which no
       reachable state takes
   * - LVS
     - sign-off ``lvs`` passes at both levels
     - the flow's own ``make lvs`` fails as installed and is not used
