Interface specification
=======================

The defect-detection fabric sits in a 10:1 strip between the core complex
(north) and the uncore (south). Eight match tiles (``dtf_tile``, instances
``u_tile_0`` to ``u_tile_7``) sit on the switched rail VDD_TRIG, and the
always-on top (``dtf_top``) on VDD holds the hub links, condition transport,
recovery register, capture controller, memory BIST, ring node and power-state
sequencer. This document gives what is seen at the ports and in the registers,
fully enough to verify the design from it. The register addresses are in
the Ring register map.

This specification describes the top that is handed off, release 1.1.1:
release 1.1 with the ring answer mend, laid out again beside release 1.0's
tile (Jackrabbit-DTF implementation plan, Ring answer mend). Release 1.1
differs from release 1.0 in the flush holdoff of the recovery register
(Recovery and flush) and in its two top registers, ``REVISION`` and
``REC_HOLDOFF``. The mend changes only when the ring node executes a frame
for the top and which frames it answers as accepted, and ``REVISION`` still
reads 0x11. The Chip ring and Internal ring sections, and the rows on frames
in flight under Resets and Requests that meet, describe release 1.1.1. A
statement that names release 1.1 holds for release 1.1.1 too, and any other
statement that names no release holds for all three.

Cycle numbers count ``fab_clk`` rising edges. "Edge E\ *n*" is the *n*-th
``fab_clk`` edge after the cycle in which a tap is present at the port.

Ports of the top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - ``fab_clk``
     - in
     - 1
     - west
     -
     - fabric clock, 850 MHz (1.176 ns)
   * - ``ring_clk``
     - in
     - 1
     - west
     -
     - chip ring clock, 200 MHz, asynchronous to ``fab_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - west
     - async
     - reset of the ``fab_clk`` domain, active low, at least 2 ``fab_clk`` cycles
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - async
     - reset of the ``ring_clk`` domain, active low, at least 2 ``ring_clk`` cycles
   * - ``core_tap[511:0]``
     - in
     - 512
     - north
     - fab_clk
     - taps from the core complex, bits 64t+63..64t over tile t, 530 ps input delay
   * - ``uncore_tap[511:0]``
     - in
     - 512
     - south
     - fab_clk
     - taps from the uncore, bits 64t+63..64t under tile t, 470 ps input delay
   * - ``flush_req``
     - out
     - 1
     - west
     - fab_clk
     - one-cycle flush request per cycle with an enabled condition, held off by ``REC_HOLDOFF`` in release 1.1, 640 ps output delay
   * - ``cap_data[63:0]``
     - out
     - 64
     - west
     - fab_clk
     - capture read-out beat, 470 ps output delay
   * - ``cap_valid``
     - out
     - 1
     - west
     - fab_clk
     - beat offered
   * - ``cap_last``
     - out
     - 1
     - west
     - fab_clk
     - final beat of a read-out
   * - ``cap_ready``
     - in
     - 1
     - west
     - fab_clk
     - receiver takes the beat, 470 ps input delay
   * - ``ring_rx_data[7:0]``
     - in
     - 8
     - west
     - ring_clk
     - chip ring byte in, 2.25 ns input delay
   * - ``ring_rx_frame``
     - in
     - 1
     - west
     - ring_clk
     - byte belongs to a frame
   * - ``ring_tx_data[7:0]``
     - out
     - 8
     - west
     - ring_clk
     - chip ring byte out, 2.25 ns output delay
   * - ``ring_tx_frame``
     - out
     - 1
     - west
     - ring_clk
     - byte belongs to a frame
   * - ``trig_pwr_req``
     - out
     - 1
     - west
     - fab_clk
     - request to the platform regulator to switch VDD_TRIG on
   * - ``trig_pwr_good``
     - in
     - 1
     - west
     - async
     - VDD_TRIG is up, from the regulator
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - west
     -
     - scan test mode
   * - ``scan_in[8:0]``
     - in
     - 9
     - west
     -
     - scan chain inputs, chain 8 on ``ring_clk``
   * - ``scan_out[8:0]``
     - out
     - 9
     - west
     -
     - scan chain outputs, 0 while ``scan_mode`` is 0

Every output of the top comes from a register, except ``scan_out`` (gated by
``scan_mode``). Every input goes into a register, except clocks, resets and
scan control.

Ports of the tile
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``fab_clk``
     - in
     - 1
     - west
     - tile clock, gated in the top by the power-state sequencer
   * - ``tile_rst_n``
     - in
     - 1
     - west
     - synchronous reset from the power-state sequencer, active low
   * - ``core_tap[63:0]``
     - in
     - 64
     - north
     - taps from the core complex
   * - ``uncore_tap[63:0]``
     - in
     - 64
     - south
     - taps from the uncore
   * - ``hub_west_in[31:0]``
     - in
     - 32
     - west
     - eastbound link as it arrives at the tile's west edge
   * - ``hub_east_in[31:0]``
     - in
     - 32
     - east
     - westbound link as it arrives at the tile's east edge
   * - ``hub_west_out[31:0]``
     - out
     - 32
     - west
     - hub lanes into the westbound link
   * - ``hub_west_en[31:0]``
     - out
     - 32
     - west
     - drive enables of the westbound lanes
   * - ``hub_east_out[31:0]``
     - out
     - 32
     - east
     - hub lanes into the eastbound link
   * - ``hub_east_en[31:0]``
     - out
     - 32
     - east
     - drive enables of the eastbound lanes
   * - ``ring_in_valid``, ``ring_in_frame``, ``ring_in_data[7:0]``
     - in
     - 10
     - west
     - internal ring word in
   * - ``ring_out_valid``, ``ring_out_frame``, ``ring_out_data[7:0]``
     - out
     - 10
     - east
     - internal ring word out
   * - ``cond[7:0]``
     - out
     - 8
     - west
     - condition register (E4 for a local tap with delay 0)
   * - ``scan_en``, ``scan_mode``
     - in
     - 2
     - west
     - scan control
   * - ``scan_in[7:0]``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - east
     - scan chain outputs, 0 while ``scan_mode`` is 0

Every tile output comes from a register and every tile input goes into a
register (through at most a 2:1 select), apart from clock, reset and scan
control. The tile therefore has no combinational arc.

Tile data path
--------------

Sources
~~~~~~~

Each tile has 160 sources, numbered as follows.

.. list-table::
   :header-rows: 1

   * - Source
     - Signal
   * - 0 to 63
     - ``core_tap[0]`` to ``core_tap[63]`` of the tile
   * - 64 to 127
     - ``uncore_tap[0]`` to ``uncore_tap[63]`` of the tile
   * - 128 to 159
     - hub input lane 0 to 31

Taps are registered at E1 in the tap registers. Hub input lane *l* is
registered in the hub input register from ``hub_east_in[l]`` when the lane's
``SRC_EAST`` bit is 1 and from ``hub_west_in[l]`` otherwise.

Delay compensation
~~~~~~~~~~~~~~~~~~

Every source register feeds a 7-stage shift register. The snapshot register
of source *i* loads stage ``DELAY[i]`` of that line, where stage 0 is the
source register itself. A tap with delay *k* therefore reaches the snapshot
register at E(2+k).

Selection crossbar
~~~~~~~~~~~~~~~~~~

Match input *m* (0 to 47) is the snapshot bit of source ``XSEL[m]``. A select
value of 160 or more gives 0. The selection register loads the 48 match
inputs every cycle.

Logic array
~~~~~~~~~~~

The tile has ``PTERMS`` product terms. Term *j* is true when, for every match
input *m* with ``CARE[j][m]`` set, selection bit *m* equals ``VALUE[j][m]``. A
term with no care bit set is true. OR-plane output *k* (0 to 7) is the OR of
the terms *j* with ``ORPLANE[k][j]`` set, and is 0 when no bit is set.

Sequencers
~~~~~~~~~~

Sequencer *s* (0 to 3) takes OR-plane outputs *a* = output 2s and
*b* = output 2s+1 of the current cycle, and its own window counter ``W`` and
retry counter ``R``. It gives two condition bits, ``cond[2s]`` (primary, *p*)
and ``cond[2s+1]`` (secondary), which the condition register loads every
cycle.

.. list-table::
   :header-rows: 1

   * - ``ORDER``
     - ``RETRY``
     - ``cond[2s]``
     - ``cond[2s+1]``
   * - 0
     - 0
     - *a*
     - *b*
   * - 1
     - 0
     - *b* and W ≠ 0
     - *b*
   * - 0
     - 1
     - *a*
     - *a* and R ≠ 0
   * - 1
     - 1
     - *b* and W ≠ 0
     - *p* and R ≠ 0

The counters are updated every cycle, in every mode:

- W loads ``WINDOW`` in a cycle in which *a* is 1, and otherwise counts down to 0.
- R loads ``RETRY_LEN`` in a cycle in which *p* is 1, and otherwise counts down to 0.

So with ``ORDER`` set, *b* matches in the 1st to ``WINDOW``-th cycle after the
last cycle of *a* (a *b* in the same cycle as *a* uses the count from before).
With ``RETRY`` set, a primary match flags the secondary bit when it comes
within ``RETRY_LEN`` cycles of the previous primary match. Both counts are 8
bits, up to 255. The whole path from the selection register through masks,
terms, OR plane and sequencer to the condition register takes one cycle.

Hub port
~~~~~~~~

Hub lane *l* of a tile drives ``hub_east_out[l]`` and ``hub_west_out[l]``,
both registered at E2 from tap register ``HSEL[l]`` (0 to 127, numbered as
sources 0 to 127). ``hub_east_en[l]`` and ``hub_west_en[l]`` are the lane's
``EAST_EN`` and ``WEST_EN`` configuration bits.

Hub links (top)
~~~~~~~~~~~~~~~

The eastbound link starts at 0 at the west end. After tile *t* a lane carries
``hub_east_out[l]`` of tile *t* where ``hub_east_en[l]`` of tile *t* is 1,
and the lane's value from before tile *t* otherwise. The westbound link starts
at 0 at the east end and works the same way from tile 7 down to tile 0 with
the ``hub_west_`` ports. Link registers stand in the channels between tiles 2
and 3 and between tiles 5 and 6, in both directions. Tile *t* receives the
eastbound value from before it on ``hub_west_in`` and the westbound value
from before it on ``hub_east_in``.

The number of link stages *s* between source tile *a* and destination tile *b*
is the number of those two channels that lie between them:

.. list-table:: Link stages *s* (row: source, column: destination)
   :header-rows: 1
   :stub-columns: 1

   * -
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - --
     - 0
     - 0
     - 1
     - 1
     - 1
     - 2
     - 2
   * - 1
     - 0
     - --
     - 0
     - 1
     - 1
     - 1
     - 2
     - 2
   * - 2
     - 0
     - 0
     - --
     - 1
     - 1
     - 1
     - 2
     - 2
   * - 3
     - 1
     - 1
     - 1
     - --
     - 0
     - 0
     - 1
     - 1
   * - 4
     - 1
     - 1
     - 1
     - 0
     - --
     - 0
     - 1
     - 1
   * - 5
     - 1
     - 1
     - 1
     - 0
     - 0
     - --
     - 1
     - 1
   * - 6
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - --
     - 0
   * - 7
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 0
     - --

Where two tiles enable the same lane in the same direction, the tile nearer
the destination wins, because each tile replaces the lane's value as the link
passes it. The westbound value after tile 0 is also taken by the capture
controller as the link bits of each entry.

Latency
~~~~~~~

A tap present at the port in cycle 0 is registered at E1. For a condition
that uses that tap through delay *k*, the flush request is at E(7+k). For a
hub source carried over *s* link stages with delay 0 at the destination, the
flush request is at E(9+s). So a local condition with delay 0 flushes at E7
and a far-end one (*s* = 2) at E11. To align a local tap with a hub signal
tapped in the same cycle, the local delay is set to 2+s.

.. list-table::
   :header-rows: 1

   * - Edge
     - Local tap, delay 0
     - Hub source over *s* stages
   * - E1
     - tap register
     - tap register of the source tile
   * - E2
     - snapshot register
     - hub output register of the source tile
   * - E3 to E(2+s)
     - selection register at E3
     - link registers
   * - E(3+s)
     - condition register at E4
     - hub input register of the destination tile
   * - E(4+s)
     - condition transport stage 1 at E5
     - snapshot register
   * - E(5+s)
     - condition transport stage 2 at E6
     - selection register
   * - E(6+s)
     - recovery register and ``flush_req`` at E7
     - condition register
   * - E(7+s), E(8+s)
     -
     - condition transport stages 1 and 2
   * - E(9+s)
     -
     - recovery register and ``flush_req``

These figures hold for both releases. In release 1.1 the holdoff counter
gates the OR of the enabled condition bits in front of the existing
``flush_req`` register, and no stage is added, so a request outside the
holdoff still leaves at E7 (local, delay 0) and E11 (far end).

Recovery and flush
------------------

The condition transport carries every tile's ``cond[7:0]`` through two
register stages, so all 64 bits (bit 8t+c for tile t, condition c) reach the
west end at E6. In the next cycle:

- ``flush_req`` is 1 for exactly the cycles in which some condition bit at E6
  is 1 and enabled by ``REC_ENABLE``, except in a holdoff of release 1.1
  (below). It is a level per cycle, not a sticky flag, so without a holdoff a
  condition that is true for three cycles gives three cycles of
  ``flush_req``, and a second match later gives a new request whatever the
  sticky bits hold.
- Sticky bit (t, c) of ``REC_STICKY`` is set for each such enabled bit. A
  ring write of 1 to a sticky bit clears it, and a set in the same cycle as
  the clear wins.

Flush holdoff (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core restarts its recovery sequence on every request, so a condition
that stays true could hold it in recovery. Release 1.1 therefore keeps
``flush_req`` at 0 for a programmed number of cycles after each request.
The recovery register holds an 8-bit holdoff counter, and with H the value
of ``REC_HOLDOFF``:

- The counter loads H at the edge that sets ``flush_req``, and then counts
  down by one each cycle until it reaches 0.
- An enabled condition bit at E6 sets ``flush_req`` only in a cycle in which
  the counter is 0.

After each ``flush_req`` cycle, ``flush_req`` therefore stays 0 for the next
H cycles. A condition that stays true gives ``flush_req`` in one cycle of
every H + 1, and never in two cycles in a row when H is above 0. With H = 5
and a request in cycle n, the next requests come in cycles n+6, n+12 and so
on. H = 0 leaves the counter at 0 and gives release 1.0's behaviour, which
is also the state after ``fab_rst_n``. ``REC_HOLDOFF`` reads back the
written value, and the counter itself cannot be read.

Only the request is held. An enabled condition in the holdoff still sets its
``REC_STICKY`` bit, and a condition bit set in ``CAP_TRIG`` still triggers
capture, because the capture controller does not see the holdoff.

.. list-table:: Holdoff cases
   :header-rows: 1

   * - Case
     - Outcome
   * - enabled condition at E6 while the counter is above 0
     - no request. The match is dropped, not deferred, so no request follows
       when the count runs out, and the running count is neither restarted
       nor extended
   * - ``REC_HOLDOFF`` written at the edge that loads the counter
     - the counter loads the value from before the write. The new value is
       used from the next load
   * - ``REC_HOLDOFF`` written while the counter runs
     - the running count is not changed. The new value is used from the next
       load
   * - ``fab_rst_n`` during a holdoff
     - ``REC_HOLDOFF`` and the counter are cleared, so no request is held off
       until ``REC_HOLDOFF`` is written again
   * - ``ring_rst_n`` during a holdoff
     - ``REC_HOLDOFF`` and the counter keep their values, and the count runs on
   * - tiles powered down during a holdoff
     - with the clamps closed no condition is true at E6, so there is no
       request and no load. The running count still runs out, and
       ``REC_HOLDOFF`` keeps its value through the power-down and the next
       power-up

Capture
-------

The capture controller keeps a 256-entry circular history. An entry is 128
bits: SRAM A holds the 64 condition bits at E6 and SRAM B holds the 32
westbound link bits at the west end in the same cycle (bits 63:32) and the
32-bit timestamp of that cycle (bits 31:0). The timestamp counts ``fab_clk``
cycles. It is 0 in the cycle after the last ``fab_clk`` edge at which
``fab_rst_n`` acts (the second edge after the pin rises).

- ``CAP_CTRL.ARM`` clears the write pointer, ``WRAPPED``, ``TRIGGERED`` and
  ``DONE``, and starts capture: one entry is written every cycle at the write
  pointer, which then advances, wrapping from 255 to 0 and setting
  ``WRAPPED``.
- Capture triggers in the first cycle in which a condition bit at E6 is set
  in ``CAP_TRIG``. The trigger entry is written, then ``CAP_POST`` more
  entries, and capture stops with ``DONE`` set. ``CAP_POST`` is read at the
  trigger, from the value it holds in the cycle after the match.
- ``CAP_CTRL.READ`` starts a read-out of the written entries, oldest first:
  from the write pointer to 255 and then 0 to the write pointer less one when
  ``WRAPPED`` is set, else from 0 to the write pointer less one. A read-out
  with no written entry ends at once with no beat.

Read-out port
~~~~~~~~~~~~~

Each entry leaves as two beats on ``cap_data``: SRAM A's word first, then SRAM
B's. ``cap_last`` is 1 on the second beat of the final entry. A beat is
transferred in a cycle in which ``cap_valid`` and ``cap_ready`` are both 1.
While ``cap_valid`` is 1 and ``cap_ready`` is 0, ``cap_data`` and ``cap_last``
hold. ``cap_valid`` never falls before its beat is transferred. Both beats of
an entry come from a hold register that is loaded from both SRAMs in one read,
so neither an unwritten entry nor the SRAMs' idle output reaches ``cap_data``.

``CAP_CTRL.ABORT`` ends a read-out early and always leaves the stream closed
by ``cap_last``:

- If the second beat of the current entry has not yet been offered, it is
  offered with ``cap_last`` set.
- If the second beat is already offered without ``cap_last``, it stays until
  it is taken, and then the next written entry, which was read into a second
  hold register at the abort, is sent with ``cap_last``.

The SRAMs are free two cycles after the abort, whatever ``cap_ready`` does.
An ``ARM`` or ``BIST_CTRL.START`` written after the abort then starts at
once, while a ``READ`` is held until ``cap_last`` is taken.
``CAP_STATUS.ABORTED`` is set by the first abort of a read-out, and only
while a read-out runs, up to the transfer of ``cap_last``. The receiver must
discard an aborted read-out. ``CAP_CTRL.ABORT`` with capture running stops
it, with ``DONE`` set.

SRAM users
~~~~~~~~~~

Capture, read-out and BIST share the two single-port SRAMs. One arbiter
starts each of them only when the other two are idle. A request that arrives
while another user is active is held, shown as ``CAP_STATUS.PENDING``. Held
requests start one at a time in the order read-out, BIST, capture, each in
the first cycle in which the SRAMs are free, and a ``READ`` after an abort
once ``cap_last`` is taken. An abort cancels every held request. Requests in
the same write as the abort are new ones and are not cancelled.

The first entry of a capture holds the conditions at E6 of the cycle in which
capture starts. For an ``ARM`` with the SRAMs free, that is the cycle in
which the write takes effect, and for an ``ARM`` during capture the cycle
before.

.. list-table:: Requests that meet on the SRAMs
   :header-rows: 1

   * - Active
     - Request
     - Outcome
   * - capture
     - ``ARM``
     - capture restarts at once
   * - capture
     - ``READ``
     - held until capture is done (trigger and post count). An abort cancels it
   * - capture
     - ``BIST_CTRL.START``
     - held until capture is done
   * - read-out
     - ``ARM``
     - held, starts after ``cap_last`` is taken, and then overwrites the history
   * - read-out
     - ``READ``
     - held, and a second read-out follows once ``cap_last`` is taken
   * - read-out
     - ``BIST_CTRL.START``
     - held until the read-out ends
   * - read-out
     - ``ABORT``
     - read-out closed as above, SRAMs free within two cycles
   * - BIST
     - ``ARM`` or ``READ``
     - held until BIST ends. BIST leaves the history empty (write pointer 0,
       ``WRAPPED`` clear, ``TRIGGERED`` and ``DONE`` unchanged)
   * - BIST
     - ``ABORT``
     - cancels held requests, BIST runs to its end
   * - idle
     - two requests in one write
     - started in the order read-out, BIST, capture

Memory BIST
~~~~~~~~~~~

``BIST_CTRL.START`` runs March C- over both SRAMs at once: ⇑(w0), ⇑(r0, w1),
⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0), ⇑(r0), with all-zero and all-one words.
``BIST_STATUS`` gives ``BUSY``, ``DONE`` and a fail bit for each SRAM.

Chip ring
---------

The chip ring is a byte-wide register ring on ``ring_clk`` without
backpressure. The fabric is one node on it. A frame is five consecutive
bytes with ``ring_rx_frame`` set. Frames may follow each other without a gap.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - ``HOP``: hop count
   * - 1
     - ``CTL``: bit 7 ``WRITE``, bit 6 ``ACCEPTED``, bits 5:4 zero, bits 3:0 ``UNIT``
   * - 2
     - ``ADDR_HI``: register address bits 15:8
   * - 3
     - ``ADDR_LO``: register address bits 7:0
   * - 4
     - ``DATA``: write data, or the read data in the response

``UNIT`` 0 is the top's registers and ``UNIT`` 1 to 8 are tiles 0 to 7.

Every frame passes the node in exactly D = 24 ``ring_clk`` cycles, from
``ring_rx_`` to ``ring_tx_``, and leaves with ``HOP`` less one (modulo 256).
A frame that arrives with ``HOP`` equal to 0 is for the fabric. It leaves in
its own slots, with:

- ``ACCEPTED`` set and, for a read, ``DATA`` replaced by the register value,
  when the fabric executed it;
- ``ACCEPTED`` clear and ``DATA`` unchanged otherwise: the ``fab_clk`` side
  in reset, the tiles in a power transition, ``UNIT`` 9 to 15, a tile that
  is off, or a frame still in the internal ring when the sequencer acts on a
  fall of ``trig_pwr_good`` with ``ON`` set.

In both cases ``UNIT``, ``WRITE``, ``CTL`` bits 5:4 and the address leave as
they arrived.

Bytes outside frames pass unchanged. A frame whose ``ring_rx_frame`` falls
before its fifth byte passes with its hop count updated and is never
executed. ``ring_tx_`` has one source, the ``ring_clk`` side, so no reset or
power change can shift a frame of another node.

D covers the worst internal round trip: about 6 cycles to collect the frame,
3 ``fab_clk``-side synchronizer cycles, 30 ``fab_clk`` cycles of internal ring
at 1.176 ns, and 3 cycles back into ``ring_clk``, with the rest as margin.
It holds for a ``fab_clk`` period of 2 ns or less. A frame is executed after
the ``ring_clk`` edge that takes its ``DATA`` byte and before the edge that
sends its ``CTL`` byte on ``ring_tx_``, and every write to a top register
takes effect at the same point of its frame's passage: the ``fab_clk`` edge
after its ``DATA`` word comes back from the internal ring.

Internal ring
~~~~~~~~~~~~~

Inside, the ``fab_clk`` side of the ring node sends each frame for the
fabric as four 10-bit words (valid, frame, data): ``CTL``, ``ADDR_HI``,
``ADDR_LO``, ``DATA``, in four consecutive cycles, with frame set on the
``CTL`` word only. It starts a frame only when all four bytes have crossed
into ``fab_clk``, so the internal ring never holds part of a frame. Inside,
``CTL`` bit 6 is clear when the frame is sent, and bits 5:4 carry the low two
bits of the frame's sequence number, which every position passes unchanged.
The node keeps a list of up to four frames in flight and matches each
returning frame to the oldest entry with the same two bits. At most two
frames are in the internal ring at once at 1.176 ns, and three at 2 ns.

A frame for the top (``UNIT`` 0) goes round the internal ring like any
other and is executed by the ring node when it comes back whole and its
answer is taken: a read returns the register's value in the answer, and a
write takes effect at the next edge, with the address and data of the
returned words. So a frame for the top is executed in the order of the chip
ring, after every frame before it, with the tiles up or bypassed. When the
clamps close on a power fault, the words inside the tile positions are
dropped, and a frame that does not come back whole is never executed. When
the sequencer acts on a fall of ``trig_pwr_good`` with ``ON`` set, no frame
still in the internal ring is executed at the top or answered, so a write
sent before the fault (for example a clear of ``PWR_STATUS.FAULT``) cannot
act after it. Frames that the clamps dropped stay on the list until the
ring node next reports the internal ring empty in a quiesce (Power states),
when the list is cleared, so a later frame with the same two bits is never
matched to one of them.

The words pass tile positions 0 to 7 and two return stages back to the ring
node. A powered position takes 3 cycles (the tile's ring stop and the
channel register) and a bypassed one 1 cycle. At each position, the ``CTL``
word with ``UNIT`` equal to 1 is executed by that tile, and gets ``UNIT`` 0
and ``ACCEPTED`` set. Every position, powered or bypassed, decrements a
non-zero ``UNIT``. So a frame for a tile that is off leaves its position with
``UNIT`` 0 and ``ACCEPTED`` clear, and no later position executes it. A write
takes effect in the cycle after its ``DATA`` word reaches the tile. A read
returns the register's value in the ``DATA`` word. Writes to read-only or
unused addresses are accepted and change nothing, and reads of unused
addresses return 0.

Power states
------------

The power-state sequencer drives ``trig_pwr_req``, the tile clock gates, the
tile reset, the clamps and the ring bypass in a fixed order. ``PWR_CTRL.ON``
requests the tiles. The sequencer takes ``trig_pwr_good`` through a two-stage
synchronizer, so it acts on a change at the third ``fab_clk`` edge that sees
the new level. The waits below are ``fab_clk`` cycles from one step to the
next at the sequencer.

.. list-table:: Power-up, on ``ON`` set
   :header-rows: 1

   * - Step
     - Action
     - Next step
   * - 1
     - wait for ``trig_pwr_good`` low, so that a good from before is never
       taken for the new request
     - when ``trig_pwr_good`` is low
   * - 2
     - raise ``trig_pwr_req``
     - when ``trig_pwr_good`` is high
   * - 3
     - start the tile clocks with tile reset asserted. The configuration clock
       gates are enabled while reset is asserted, so every tile register is
       reset
     - 16 cycles later
   * - 4
     - release the tile reset
     - 4 cycles later
   * - 5
     - quiesce the ring
     - 33 cycles later on a quiet ring
   * - 6
     - switch the ring bypass to the tiles and open the clamps
     - 9 cycles later
   * - 7
     - end the quiesce. ``PWR_STATUS.ON`` is set
     -

.. list-table:: Power-down, on ``ON`` cleared
   :header-rows: 1

   * - Step
     - Action
     - Next step
   * - 1
     - quiesce the ring
     - 33 cycles later on a quiet ring
   * - 2
     - close the clamps, switch the bypass in and assert tile reset
     - 12 cycles later
   * - 3
     - stop the tile clocks
     - 9 cycles later
   * - 4
     - drop ``trig_pwr_req`` and end the quiesce
     -

While the ring is quiesced, the ring node sends no new frame into the
internal ring and answers frames for the fabric as not accepted. From the
cycle after the quiesce starts, it reports the internal ring empty once no
word has entered it for 32 cycles, which is more than the longest internal
ring transit (29 cycles). The sequencer takes the next step after 32 cycles
of that report, so on a quiet ring the quiesce lasts 33 cycles, and 32 when
the report already stands because the quiesce was on before.

``ON`` is read in power-up step 1 and once the tiles are up. Clearing it in
step 1 ends the power-up before ``trig_pwr_req`` rises. Cleared later, it
lets the power-up run to step 7, so ``PWR_STATUS.ON`` is set for one cycle
and the power-down starts in the next.

The sequencer sits at the west end, so its clamp, bypass, tile clock and
tile reset controls, and the top's reset, pass one register stage per tile
position on their way east. A control reaches tile position t in the
(t+1)-th cycle after it leaves the sequencer. Every control takes the same
path, so each position sees the steps in the order and at the spacing above.
The 9-cycle waits after opening the clamps and after stopping the clocks
are one cycle longer than that spread, so tile position 7 has taken the
step before the next one leaves the sequencer.

If ``trig_pwr_good`` falls while the tiles are up or coming up (power-up
step 3 and later), the sequencer closes the clamps at the edge at which it
acts on the fall, and the clamps of tile t close t+1 cycles after that edge.
A fall in power-up steps 3 to 5 leads straight to power-down step 2, because
the clamps are still closed and the bypass is in. A fall in step 6 leads to
power-down step 1 with the quiesce already on (32 cycles), and a fall with
the tiles up to power-down step 1 from its start (33 cycles). A fall acted on
at the edge that would enter the next step is handled as a fall in the step
before that edge. If ``ON`` is still set, ``PWR_STATUS.FAULT`` is set and
``ON`` is cleared, so software must request the tiles again, which repeats
the full power-up with tile reset.

While the clamps are closed every tile output reads 0 at the top: no
condition, no hub drive, no ring word and no scan data.

While ``scan_mode`` is 1 the clamps are open and ``trig_pwr_req`` is 1,
because the isolation and power-request registers are in the scan chains.
Scan therefore needs VDD_TRIG on.

Resets
------

Both resets are asynchronous at the pins and pass a two-stage synchronizer in
their own domain. Every register has a synchronous reset, so a reset acts
from the third edge of its own clock after the pin falls, and the outputs
are undefined before the first reset has acted.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``fab_rst_n`` alone
     - all ``fab_clk`` logic resets (the registers beside tile t in the (t+1)-th cycle after the west end): tiles powered down at once (clamps closed, bypass in, tile reset, ``trig_pwr_req`` 0), recovery, capture and BIST idle, ``cap_valid`` 0, ``flush_req`` 0, configuration lost. The ``ring_clk`` side keeps passing frames with D cycles of delay and answers the fabric's frames as not accepted.
   * - ``ring_rst_n`` alone
     - the ring node's ``ring_clk`` side resets. Frames inside its delay line are lost (a frame that had started to leave is cut short), ``ring_tx_frame`` is 0, and arriving bytes are dropped. After the reset the node passes nothing until ``ring_rx_frame`` has been low for a cycle. ``fab_clk`` logic, tile configuration and capture keep running. Frames for a tile inside the internal ring complete at their tile, frames for the top inside it are not executed, and none of them is answered.
   * - either reset, FIFOs
     - each reset is held in its own domain until the other domain has seen it, so both sides of both FIFOs clear together however short the reset is. The node serves frames again only when both sides are out of reset.
   * - first access after a reset
     - a frame whose first byte arrives in the first ``ring_clk`` cycle after ``ring_rst_n`` ends is passed on when it follows an idle byte, else dropped. A frame for the fabric within about 10 ``ring_clk`` cycles of the end of ``fab_rst_n`` may be answered as not accepted. The first frame after both sides serve is executed.

A frame for the fabric that is not executed is never half executed: a tile
or the top executes a write only once all four words have arrived.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - condition sets a sticky bit in the cycle a ring write clears it
     - the bit stays set
   * - ring write to a tile register while its terms match
     - the new value takes effect from the next cycle, so software clears ``REC_ENABLE`` while it loads a signature
   * - frame for a tile that is off
     - passes the bypass, leaves with ``ACCEPTED`` clear
   * - power-down requested while frames are in flight
     - frames already sent complete before the bypass moves, frames that arrive in the quiesce window are answered not accepted
   * - ``PWR_CTRL`` written during a power transition
     - the new request is acted on when the transition ends
   * - write to a top register in flight when ``trig_pwr_good`` falls with the tiles up
     - executed, and answered accepted, if its answer was taken before the sequencer acts on the fall, else not executed and answered not accepted
   * - ``trig_pwr_good`` high before a power-up
     - the sequencer waits for it to go low before raising ``trig_pwr_req``
   * - capture, read-out and BIST
     - see "SRAM users"
   * - ``REC_HOLDOFF`` write or enabled condition during a holdoff (release 1.1)
     - see "Flush holdoff"
