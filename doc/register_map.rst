Ring register map
=================

Software reaches every register of the fabric through a frame on the chip
ring (Interface specification, Chip ring). A frame carries ``UNIT`` 0 for
the top's registers and ``UNIT`` 1 to 8 for tiles 0 to 7, a 16-bit address
and one data byte. Registers are 8 bits wide, and the bits that a register
does not implement read 0 and ignore writes. Unused addresses read 0, and
writes to them or to read-only registers are accepted and change nothing.

Access types:

- RW: read and write.
- RO: read only.
- W1C: a written 1 clears the bit, a written 0 leaves it.
- WP: write pulse. The write acts once and the register reads 0.

This map is that of release 1.1, and release 1.1.1, the top that is
handed off (release 1.1 with the ring answer mend), has the same map. Release 1.0 has neither
``REVISION`` nor ``REC_HOLDOFF``. Their addresses are unused there, so they
read 0 and writes to them change nothing, and software can tell release 1.0
apart by reading ``REVISION``. Every other register is the same in every
release.

Tile registers
--------------

Tile t answers frames with ``UNIT`` t+1 while the tiles are up. Its
registers are reset to 0 at every power-up by the tile reset, so a tile
that was off holds no signature. A frame for a tile that is off leaves the
fabric with ``ACCEPTED`` clear.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000 + i, i = 0 to 159
     - ``DELAY[i]``
     - RW
     - 2:0
     - 0
     - delay of source i in cycles, 0 to 7
   * - 0x0A0 + m, m = 0 to 47
     - ``XSEL[m]``
     - RW
     - 7:0
     - 0
     - source of match input m. Values 160 to 255 give 0
   * - 0x100 + 16j + b, b = 0 to 5
     - ``CARE[j]``
     - RW
     - 7:0
     - 0
     - care bits of term j for match inputs 8b to 8b+7 (bit n is input 8b+n)
   * - 0x108 + 16j + b, b = 0 to 5
     - ``VALUE[j]``
     - RW
     - 7:0
     - 0
     - value bits of term j for match inputs 8b to 8b+7
   * - 0x300 + 4k + b, b = 0 to 2
     - ``ORPLANE[k]``
     - RW
     - 7:0
     - 0
     - OR-plane output k, bit n of byte b selects term 8b+n. Bits of terms at or above ``PTERMS`` read 0
   * - 0x320 + 4s
     - ``SEQ_CTRL[s]``
     - RW
     - 1:0
     - 0
     - sequencer s: bit 0 ``ORDER``, bit 1 ``RETRY``
   * - 0x321 + 4s
     - ``SEQ_WINDOW[s]``
     - RW
     - 7:0
     - 0
     - ordering window of sequencer s, cycles
   * - 0x322 + 4s
     - ``SEQ_RETRY[s]``
     - RW
     - 7:0
     - 0
     - retry window of sequencer s, cycles
   * - 0x340 + 2l, l = 0 to 31
     - ``HSEL[l]``
     - RW
     - 6:0
     - 0
     - tap register (source 0 to 127) driven on hub lane l
   * - 0x341 + 2l
     - ``HCTL[l]``
     - RW
     - 2:0
     - 0
     - bit 0 ``EAST_EN`` and bit 1 ``WEST_EN`` drive lane l onto the eastbound and westbound links. Bit 2 ``SRC_EAST`` takes hub input lane l from ``hub_east_in`` (the westbound link), else from ``hub_west_in``
   * - 0x3F0
     - ``TILE_PTERMS``
     - RO
     - 7:0
     - 12
     - product terms of the tile
   * - 0x3F1
     - ``TILE_COND``
     - RO
     - 7:0
     - 0
     - condition register, ``cond[7:0]``

Term j occupies the 16 addresses from 0x100 + 16j, so the accepted range of
12 to 24 terms fills 0x100 to 0x27F at most. With 12 terms, 0x1C0 to 0x2FF
read 0. Addresses 0x400 and above are unused.

Top registers
-------------

The top answers frames with ``UNIT`` 0 whether the tiles are up or off,
except in the quiesce windows of a power transition and for frames still in
the internal ring when the sequencer acts on a power fault. The ring node
executes a frame for the top when it comes back from the internal ring, so
a frame answered with ``ACCEPTED`` clear has changed nothing and can be sent
again. ``fab_rst_n`` resets these registers, and ``ring_rst_n`` leaves
them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 7:0
     - 0xD7
     - fabric identifier
   * - 0x001
     - ``PTERMS``
     - RO
     - 7:0
     - 12
     - product terms per tile
   * - 0x002
     - ``REVISION``
     - RO
     - 7:0
     - 0x11
     - design revision, release 1.1. Release 1.0 reads 0 here (unused address)
   * - 0x010
     - ``PWR_CTRL``
     - RW
     - 0
     - 0
     - ``ON``: request the tiles. A power fault clears it
   * - 0x011
     - ``PWR_STATUS``
     - RO, bit 4 W1C
     - 4:0
     - 0, bit 2 follows ``trig_pwr_good``
     - bit 0 ``ON`` (tiles up and in the ring), bit 1 ``BUSY`` (power transition), bit 2 ``GOOD`` (``trig_pwr_good`` after its synchronizer), bit 3 ``REQ`` (``trig_pwr_req``), bit 4 ``FAULT`` (``trig_pwr_good`` fell with ``ON`` set while the tiles were up or coming up)
   * - 0x020 + t
     - ``REC_ENABLE[t]``
     - RW
     - 7:0
     - 0
     - bit c lets condition c of tile t raise ``flush_req``
   * - 0x028 + t
     - ``REC_STICKY[t]``
     - W1C
     - 7:0
     - 0
     - bit c records an enabled match of condition c of tile t
   * - 0x030
     - ``REC_HOLDOFF``
     - RW
     - 7:0
     - 0
     - cycles after a ``flush_req`` cycle in which ``flush_req`` stays 0
       (Interface specification, Flush holdoff). Release 1.1 only
   * - 0x040
     - ``CAP_CTRL``
     - WP
     - 2:0
     - 0
     - bit 0 ``ARM``, bit 1 ``READ``, bit 2 ``ABORT``
   * - 0x041
     - ``CAP_STATUS``
     - RO
     - 6:0
     - 0
     - bit 0 ``ARMED``, bit 1 ``TRIGGERED``, bit 2 ``DONE``, bit 3 ``READING``, bit 4 ``ABORTED``, bit 5 ``WRAPPED``, bit 6 ``PENDING``
   * - 0x042
     - ``CAP_POST``
     - RW
     - 7:0
     - 0
     - entries written after the trigger entry
   * - 0x043
     - ``CAP_WPTR``
     - RO
     - 7:0
     - 0
     - next write address of the history
   * - 0x048 + t
     - ``CAP_TRIG[t]``
     - RW
     - 7:0
     - 0
     - bit c makes condition c of tile t a capture trigger
   * - 0x050
     - ``BIST_CTRL``
     - WP
     - 0
     - 0
     - ``START``
   * - 0x051
     - ``BIST_STATUS``
     - RO
     - 3:0
     - 0
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``FAIL_A``, bit 3 ``FAIL_B``

The next ``READ`` clears ``ABORTED``, and the next ``START`` clears ``DONE``
and both fail bits of ``BIST_STATUS``. The outcome of requests that meet on
the SRAMs is given in the Interface specification (SRAM users).

Loading a signature
-------------------

A tile register takes a written value from the cycle after the write, so a
condition can match on a half-loaded signature. The recovery bits
therefore stay disabled while a signature loads:

#. Write 0x00 to every ``REC_ENABLE[t]`` (0x020 to 0x027).
#. Write 0x01 to ``PWR_CTRL`` (0x010) and read ``PWR_STATUS`` (0x011) until
   bits 1:0 read 01 (``ON`` set, ``BUSY`` clear).
#. Write the registers of each tile in use: ``DELAY``, ``XSEL``, ``CARE``
   and ``VALUE``, ``ORPLANE``, ``SEQ_CTRL``, ``SEQ_WINDOW`` and
   ``SEQ_RETRY``, then ``HSEL`` and ``HCTL``.
#. Write 0xFF to each ``REC_STICKY[t]`` (0x028 + t) to clear stale bits.
   On release 1.1, write the holdoff to ``REC_HOLDOFF`` (0x030). Then write
   the enable mask to each ``REC_ENABLE[t]``. No request loads the holdoff
   counter while ``REC_ENABLE`` is 0, so the first request of the new
   signature already uses the new holdoff.

Every frame of the load must come back with ``ACCEPTED`` set. A frame that
comes back with it clear was not executed, because the tiles were not up,
the ``fab_clk`` side was in reset or the frame was in the internal ring at a
power fault. If ``PWR_STATUS`` then shows ``FAULT``, the tiles lost power
and their registers. Software clears ``FAULT`` by writing 0x10 to
``PWR_STATUS`` and starts again at step 1.
