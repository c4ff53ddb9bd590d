Release 1.1.1
=============

Release 1.1.1 is release 1.1 with the ring answer mend. A frame for the
fabric now leaves the chip ring with ``ACCEPTED`` set exactly when the
fabric executed it, also around a power fault, so software can send a frame
that came back not accepted again without it acting twice. Releases 1.0 and
1.1 answered two kinds of executed frames as not accepted (design review A1
and A2):

- a write or read of a top register that was in the internal ring when the
  clamps closed on a power fault. The ring node executed it as it sent it,
  and the frame never came back;
- the first frames after a fault that lost a frame, when a frame discarded
  in the quiesce had used up a sequence number, so that a later frame was
  matched to the lost frame's entry.

The ring node now executes a frame for the top when it comes back whole
from the internal ring, clears its list of frames in flight once the
quiesce reports the ring empty, and takes no answer from the internal ring
in the cycle in which the sequencer acts on a power fault with ``ON`` set
(Interface specification, Chip ring and Internal ring). The register map,
the ports and the flush latency are release 1.1's, and ``REVISION`` still
reads 0x11. A frame for the top now takes effect up to 29 ``fab_clk``
cycles later in its passage than in release 1.1, within the chip ring's
fixed 24 ``ring_clk`` cycles.

The mend is ``eco/ring_answer/rtl.patch`` on release 1.1's sources, with its
bench cases in ``eco/ring_answer/tb.patch``. The top is laid out again from
those sources by the released top flow, with release 1.0's west pins, beside
release 1.0's tile (implementation plan, Ring answer mend; record
``runs/dtf_top_answer.rst``). It is the only top that ``make handoff``
collects. ``make signoff`` also builds release 1.0's top and release 1.1's
(the ECO of ``eco/flush_holdoff/``, ``make holdoff-final``, as at commit
ed68d92) and signs both off, since ``runs/signoff.csv`` records their
figures; ``make handoff-1.0`` and ``make handoff-1.1`` collect their
hand-off folders. CI runs the bench of release 1.1.1's sources, not release
1.1's.

Sign-off
--------

.. list-table:: Sign-off command on the new top (``signoff/dtf_top_answer.toml``)
   :header-rows: 1

   * - Check
     - Result
   * - verdict, modes ``func``, ``tiles_off``, ``shift``
     - SIGNOFF PASS, 31 checks (record ``release_1.1.1``), also with
       ``--release``
   * - ``equiv`` against the patched synthesis
     - pass, 1,858 of 1,858 registers' next states
   * - ``frozen`` against release 1.0's top as ``make`` rebuilds it
     - ports, pins, pin order and outline unchanged
   * - goals, no worse than release 1.1's top
     - power, setup and hold met
   * - setup at SS, hold at FF
     - +43.5 ps, +7.4 ps
   * - port registers' clock window at SS
     - 24.7 ps of 58.8 ps, mean arrival 0.92 ns
   * - power at TT, static drop on VDD (estimates)
     - 94.05 mW, 1.58%
   * - bench, gates on the final netlist
     - 16 of 16 (8.0 snapshots a cycle), 24 of 24
   * - mutants
     - 27 of 30, 19 of 20 control

The tile is release 1.0's and its sign-off passes as before (28 checks).
``make signoff`` from a clean checkout of commit 112230d with an empty
``build/`` gave the same figures for the tile and all three tops (record
``release_1.1.1_repeat``).

Integration
-----------

The block's abstract is release 1.1's: ports, pin shapes and order, outline,
supplies, bumps and port budgets are unchanged, and ``frozen`` holds the
first four. The block's Liberty, netlist, SPEF and GDS are new. The mean
``fab_clk`` arrival at the port registers at SS is 0.916 ns, 2.4 ps earlier
than release 1.1's 0.919 ns (sign-off ``clocks``), which the hand-off
Liberty carries (Integration notes, Clocks).

Open items
----------

The open items of releases 1.0 and 1.1 stand (release notes 1.0 and 1.1),
apart from release 1.1's worst hold on an SRAM path, which is now +7.4 ps on
a hub link path and rests on no SRAM view. In addition:

- ``REVISION`` reads 0x11 as in release 1.1, so software cannot tell the
  two apart from the register map.
- An executed read of a top register that is answered not accepted cannot
  be told from an unexecuted one at the pins, because no read has a side
  effect, so the bench checks reads only for their data.
- Four mutants of the top's sample survive. Three are release 1.1's, for
  the reasons given there: the ring node's ``line_control`` reset and the
  two FIFOs' write enables in their clear loops. The fourth, new to the
  sample, sets bit 1 of the condition pipeline's first stage in its reset.
  The wrong bit lasts only while the stage is in reset and for the cycles
  after it in which ``REC_ENABLE`` and ``CAP_CTRL`` still hold their reset
  values, so no port shows it.
