Tile CI checks through global placement
=======================================

``make tile-ci`` runs the tile through global placement and then
``flow/common/setup_checks.tcl`` once for each mode. The first runs on the
first tile's ``3_3_place_gp.odb`` failed in every mode on the supplies, and
in tiles_off and shift on check_setup::

    FAIL: 5478 supply pins on no net
    [ERROR PSM-0069] Check connectivity failed on VDD.
    Warning: There are 2984 unconstrained endpoints.

The 5,478 pins belonged to buffers that placement had added after the grid
was built. The check now runs ``global_connect`` first, so only a pin with no
rule stays open. The grid check failed because cells are not yet on their
rows after global placement, so at that stage it runs with
``-floorplanning``. The 2,984 endpoints were the configuration registers
behind the clock gates, whose ENA (reset held in tiles_off) or SE (scan_en in
shift) is held at 1: OpenSTA then passes no clock edge through the gate. A
generated clock on each such gate, tried first, left check_setup running for
30 minutes without an end. check_setup is now judged in the functional mode,
where no gate is held, and the held gates are counted and printed in the
other two. The early sign-off run times those registers in every mode.

A copy of func.sdc with a false path from a port that does not exist failed
as it should::

    FAIL: /tmp/badsdc.sdc: get_ports no_such_port matches nothing

.. list-table::
   :header-rows: 1

   * - mode
     - before
     - after (6e89f44)
   * - func
     - FAIL (supplies, grid)
     - PASS
   * - tiles_off
     - FAIL (supplies, grid, 2,984 endpoints)
     - PASS, 32 gates held open
   * - shift
     - FAIL (supplies, grid, 2,984 endpoints)
     - PASS, 32 gates held open

The tile has no macro, so the macro checks have judged nothing yet.
