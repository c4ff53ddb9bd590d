Release 1.1
===========

Release 1.1 adds the flush holdoff to the fabric: ``REC_HOLDOFF`` (0x030)
keeps ``flush_req`` at 0 for a programmed number of cycles after each
request, and ``REVISION`` (0x002) reads 0x11 (Interface specification,
Flush holdoff). With ``REC_HOLDOFF`` at its reset value of 0 the fabric
behaves as release 1.0, and flush latency stays 7 cycles local and 11 far
end.

The change is delivered as an ECO on release 1.0's routed top. Release
1.0's ``rtl/``, ``model/``, ``tb/`` and ``design.json`` are unchanged, and
``make`` still builds release 1.0. The 1.1 RTL, model, bench and design
description are patches in ``eco/flush_holdoff/``, and the ECO stage joins
109 new cells (16 scan flops and 93 gates) to the released top's
``6_final.odb`` with no start cell moved. The tile, its views and its GDS are
release 1.0's. The stages and bounds are in the implementation plan
(Release 1.1), and the runs in ``runs/dtf_top_holdoff.rst``.

Sign-off
--------

.. list-table:: Sign-off command on release 1.1's top (``signoff/dtf_top_holdoff.toml``)
   :header-rows: 1

   * - Check
     - Result
   * - verdict, modes ``func``, ``tiles_off``, ``shift``
     - SIGNOFF PASS, 31 checks, also with ``--release``
   * - ``equiv`` against the patched synthesis
     - pass, 6 of 6
   * - ``frozen`` against the released database
     - ports, pins, pin order, outline and placement unchanged
   * - ECO goals
     - 109 cells added (at most 109), 0 moved (0), 797 nets routed again
       (at most 900)
   * - setup at SS, hold at FF
     - +8.8 ps, +6.3 ps (hold on an SRAM path, estimate)
   * - port registers' clock window at SS
     - 40.2 ps of 58.8 ps
   * - power at TT, static drop on VDD (estimates)
     - 94.00 mW, 1.58%
   * - bench on the 1.1 RTL, gates on the final netlist
     - 16 of 16 (8.0 snapshots a cycle), 24 of 24
   * - mutants on the 1.1 RTL
     - 28 of 30, 19 of 20 control, no survivor in the new logic

Release 1.1 is commit ed68d92. These figures come from ``make signoff``
from a clean checkout of ed68d92 with an empty ``build/`` (record
``runs/release_1.1.rst``; 266 minutes, 0 failed steps), and equal those of
the earlier whole-target run (``runs/dtf_top_holdoff.rst``). In that run the
tile's and the released top's sign-off passed (28 and 30 checks), and the
project's checks passed on release 1.1's
netlist and database: scan shift through every chain (chain 2 now 4,321
flops), four-state, power-down, memory BIST, flat timing (setup +28 ps at
SS, hold +5 ps at FF), static drop at 1.25 times peak (VDD 1.98%, an
estimate) and the floorplan checks. The released top's own sign-off passes
on the database that ``make`` rebuilt, with its record check, before the
ECO starts. That database's
SHA-256 equals the one in the record of the repeat run of release 1.0.

Deliverables
------------

``make handoff`` collects release 1.1's top (database, GDS with the tile
merged in, LEF, Liberty at three corners, netlist, SPEF and SDC by mode)
with release 1.0's tile and the UPF under ``build/handoff``.
``make handoff-1.0`` collects release 1.0's top in the same form under
``build/handoff-1.0``. The registers' map and the integration notes hold
for both releases, the integration notes' pins, supplies and budgets being
unchanged by the ECO.

Open items
----------

The open items of release 1.0 stand for 1.1 (release note 1.0, Open items).
In addition:

- The top's worst hold at FF fell from +10.3 ps to +6.3 ps on the same
  SRAM data path, which rests on the SRAM's typical-only view.
- The ECO's source edits are patches on the locked 1.0 files; a change to
  those files needs the patches to apply again without fuzz.
