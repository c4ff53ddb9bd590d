Early sign-off of the top's constraints
=======================================

We ran ``signoff run signoff/dtf_top.toml --early`` first on the
synthesized netlist and then on the placed database (``make top-early``),
with the tile's views of its first placement. The early run reads the three
mode SDCs in every mode and corner and judges lock, sdc, constrained,
exceptions and, on a placed database, the tap rule.

The first run stopped in the tiles_off mode::

    Error: sdc/dtf_top/tiles_off.sdc:26: tiles_off.sdc: no register matches u_power_seq.bypass_q*

Synthesis names a register after the net it drives, so the bypass register
is ``u_power_seq.ring_bypass`` in the netlist, and the second stage of
every synchronizer is ``q``. The SDC now finds the register by
``u_power_seq.*bypass*``, and the scan stitching keeps each ``stage1`` next
to its ``q`` so that a first stage feeds only its second stage. The second
run failed two checks::

    fail reasons: 2 of 16 exceptions have no reason ... set_case_analysis at sdc/dtf_top/tiles_off.sdc:5, ...
    fail input_delay/shift: cap_ready, uncore_tap[0] ... no [[timing.port]] gives input_ns

Each case analysis got its own comment, and signoff/dtf_top.toml now gives
budgets for the shift mode (the functional ones, against the 10 ns clocks)
and for the scan ports (a quarter of the period each way).

.. list-table::
   :header-rows: 1

   * - run
     - lock
     - placement
     - sdc
     - constrained
     - exceptions
   * - netlist, first
     - pass
     - n/a
     - error
     - error
     - error
   * - netlist, second
     - pass
     - n/a
     - 28 of 30
     - 26 of 26
     - 2 of 3
   * - netlist, third
     - pass
     - n/a
     - 30 of 30
     - 26 of 26
     - 3 of 3
   * - placed database
     - pass
     - 2 of 2
     - 30 of 30
     - 26 of 26
     - 3 of 3

The placed run ends in SIGNOFF PARTIAL with 15,749 timed endpoints and 16
exceptions. It notes that eight scan pins have no driver yet: the tile's
Liberty view has no arc to ``scan_out`` nor from ``scan_in``, because the
views were written with scan_mode held at 0. The chains through the tiles
are therefore not timed at the top until the views carry the shift arcs.
The early run judges no slack, clock tree, crossing or drop.
