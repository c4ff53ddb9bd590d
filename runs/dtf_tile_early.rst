Early sign-off of the tile constraints
======================================

``signoff run signoff/dtf_tile.toml --early`` was first run on the floorplan
of the first tile (``2_floorplan.odb``). Lock, taps, exceptions and
constrained passed, and sdc failed in shift only::

    FAIL  sdc          27 of 29 items passed, 257 s
            fail input_delay/shift: core_tap[0], core_tap[10], core_tap[11] and 61 more:
            no [[timing.port]] gives input_ns (the SDC has [0, 0.59] ns as written at SS); ...

The port entries of ``signoff/dtf_tile.toml`` named only the functional
modes, while the SDC keeps the same budgets in shift. The entries now hold in
every mode, and the scan ports keep their own entries in percent of the
period. On the placed database of that run the early check passed::

    PASS  exceptions   3 of 3 items passed, 129 s
    PASS  constrained  26 of 26 items passed, 130 s
    PASS  sdc          29 of 29 items passed, 132 s
    SIGNOFF PARTIAL dtf_tile (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - sdc
     - 27 of 29
     - 29 of 29
   * - constrained
     - 26 of 26
     - 26 of 26
   * - exceptions
     - 3 of 3
     - 3 of 3

The placed database of commit b345b1d passed the same five checks, with 31,279
cells on the taps' rows.

The early run keeps clocks ideal and reads no parasitics, so budgets against
the mean clock arrival, slack and port skew are judged only by a whole run.
The note that the flow's SDC is not a sign-off mode stays: the flow reads
``sdc/dtf_tile/flow.sdc``, which leaves scan control free so that shift paths
are repaired too.
