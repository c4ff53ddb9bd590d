Release 1.0 repeated on another machine
=======================================

This run is ``make signoff`` from a clean checkout of commit 458f5fc with an
empty ``build/``, started at 15:30:08 UTC on 22 December 2026 on a machine
that replaced the one of the release run (15 cores and 47 GB, as before).
The thread counts are those of the release run: tile flow 8, top flow 10,
the tile's sign-off run 4 jobs beside the top's flow and the top's 12 after
it. The commits from 9cbeec0 to 458f5fc change the README, ``doc/`` and
``runs/`` only, so the design inputs are those of release 1.0. The test
command (``.ci/run``) ran beside the tile's flow for its first 25 minutes
and passed (9 passed, 0 failed). Log: the run's console output (not
committed).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - UTC
     - Step
   * - 15:30
     - tile flow from synthesis
   * - 16:32
     - tile GDS and views (one corner a session)
   * - 16:32 to 17:05
     - tile sign-off run, ``SIGNOFF PASS dtf_tile: 28 passed``
   * - 16:32 to 17:07
     - top flow to the Vt-swap ECO (``5_route_swap.odb``)
   * - 17:07 to 17:29
     - hold stage (``5_route_hold.odb``)
   * - 17:35
     - top GDS with the tile's merged in
   * - 17:35 to 18:00
     - top sign-off run, ``SIGNOFF PASS dtf_top: 30 passed; not
       applicable: frozen, antenna, rebuilt, faults``
   * - 18:00 to 18:37
     - hand-off folder (25 of 25 files), ``make ir-peak``, floorplan
       checks, netlist checks and their planted faults
   * - 18:37
     - end of the target, 187 minutes, ``0 sign-off steps failed``, exit
       status 0

Against the release run
-----------------------

The release run's build did not survive the machine, so its files could
not be compared byte for byte. We compared what the repository holds
instead. Each of the 31 figures that ``runs/signoff.csv`` holds (written by
the release run's ``--record``) equals this run's ``report.json`` figure to
the digits printed there, and every figure and instance name quoted in the
excerpt of ``runs/dtf_release.rst`` stands in this run's reports (a search of
``report.json`` and the top's ``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (9cbeec0)
     - This run (458f5fc)
   * - tile setup at SS, hold at FF
     - +1.783 ps, +4.562 ps
     - +1.783 ps, +4.562 ps
   * - tile power, static drop, cell area
     - 9.4017 mW, 0.3016%, 4,461.83 um2
     - 9.4017 mW, 0.3016%, 4,461.83 um2
   * - top setup at SS, hold at FF
     - +8.633 ps, +10.313 ps
     - +8.633 ps, +10.313 ps
   * - top power, VDD drop (estimates)
     - 93.979 mW, 1.5784%
     - 93.979 mW, 1.5784%
   * - top port register window at SS
     - 40.686 ps
     - 40.686 ps
   * - mutants, top and tile
     - 28 of 30 and 19 of 20, 30 of 30 and 19 of 20
     - the same, with the same four survivors
   * - cells of all levels
     - 229,949
     - 229,949
   * - flat timing, setup SS and FF, hold SS and FF
     - +21, +332, +23, +5 ps
     - +21, +332, +23, +5 ps
   * - drop at 1.25 times peak, VDD_TRIG, VDD, VSS
     - 1.304%, 1.973%, 1.902%
     - 1.304%, 1.973%, 1.902%
   * - floorplan checks
     - 54.0%, 9.83 um channels, 9.20:1
     - 54.0%, 9.83 um channels, 9.20:1

All planted faults of ``make ir-peak``, the floorplan checks and the netlist
checks were caught, as in the release run.

For a later rebuild to compare against, these are the SHA-256 sums from
this run's ``build/handoff/MANIFEST`` of the files that hold no time stamp
(the GDS and SPEF files carry one)::

    21b3a545c519994ae05eecb7f5370822924ed32d874f7ad16207ade25e995bf3  dtf_tile/dtf_tile.odb
    80a341bb92933be3c469c6492218a92d9ebf5612ee8237fbcd3ad3add3266a76  dtf_tile/dtf_tile.v
    5752662eac0e749eb5d06fb55aceee49f73faae13471e2f904c20ecfc81a928f  dtf_tile/dtf_tile.lef
    8e145a8212a0ca3e39ec8ca7ea086c7ed30d987c311c34c54034efe8a9c73c84  dtf_tile/dtf_tile_slow.lib
    1b5f5ed7fa81c906d09e7a1247d033ad6cb6c28f8e2561388cf1e4ce29611d26  dtf_tile/dtf_tile_typical.lib
    cdbfbcf75a86cc53ea74ca193d3a14c6f1306d1878eecd5fb1701b380ae12519  dtf_tile/dtf_tile_fast.lib
    907852a6c2092dd95354c19d2d2f29434daf2990417c1fdf8c5634f644dc3a0c  dtf_top/dtf_top.odb
    fb7e291a7b5b6a6f1d09bd22c814731197f8ad7f814aa41334314c75c03a1510  dtf_top/dtf_top.v
    6cd0e006db341910d5849c5f60bdbb41dd5080680b3a0ab3853cb14377be79f7  dtf_top/dtf_top.lef
    9eb11e4e23a0479808e4c77a9beb0fc2bbadce92db3a82ac11b06a1591a32061  dtf_top/dtf_top_slow.lib
    5410cf6b0fe0f4295cddd74344beef6c22317021fb6585866d215fce48c20c2a  dtf_top/dtf_top_typical.lib
    a964bee808b30ba6aa0ffd0e0502afc4f403a4441b7b40b74b7afbabaa31be18  dtf_top/dtf_top_fast.lib

Release bars
------------

On the same build each level's sign-off command was run again with
``--release``, side by side, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/dtf_tile.toml --release -j 4``
     - ``SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/dtf_top.toml --release -j 8``
     - ``SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``

Not run: ``--record``, since ``runs/signoff.csv`` already holds these
figures. Not checked: the same as in the release run (no tool reads the
UPF, the SRAMs have a typical view only).
