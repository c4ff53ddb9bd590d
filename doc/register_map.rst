Ring register map
=================

Every register is 8 bits and is reached by a chip ring frame (see
``interface.rst``) with ``UNIT`` 0 for the top and ``UNIT`` 1 to 8 for tiles 0
to 7. Addresses are 16 bits. All registers reset to 0, which disarms every
term, sequencer, hub lane, recovery bit and trigger. Bits not listed read 0
and ignore writes. Unused addresses read 0.

Access types: RW read and write, RO read only, W1C write 1 to clear, WP
write pulse (reads 0).

Tile registers (UNIT 1 to 8)
----------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Bits
     - Description
   * - 0x000 + i, i = 0 to 159
     - ``DELAY[i]``
     - RW
     - 2:0
     - delay of source i, 0 to 7 cycles
   * - 0x0A0 + m, m = 0 to 47
     - ``XSEL[m]``
     - RW
     - 7:0
     - source of match input m, 160 to 255 select 0
   * - 0x100 + 16j + b, b = 0 to 5
     - ``CARE[j]``
     - RW
     - 7:0
     - care bits of term j for match inputs 8b to 8b+7 (bit n is input 8b+n)
   * - 0x108 + 16j + b, b = 0 to 5
     - ``VALUE[j]``
     - RW
     - 7:0
     - value bits of term j for match inputs 8b to 8b+7
   * - 0x300 + 4k + b, b = 0 to 2
     - ``ORPLANE[k]``
     - RW
     - 7:0
     - OR-plane row k, bit n of byte b selects term 8b+n (terms at or above ``PTERMS`` read 0)
   * - 0x320 + 4s
     - ``SEQ_CTRL[s]``
     - RW
     - 1:0
     - bit 0 ``ORDER``, bit 1 ``RETRY``
   * - 0x321 + 4s
     - ``SEQ_WINDOW[s]``
     - RW
     - 7:0
     - ordering window, cycles
   * - 0x322 + 4s
     - ``SEQ_RETRY[s]``
     - RW
     - 7:0
     - retry window, cycles
   * - 0x340 + 2l, l = 0 to 31
     - ``HSEL[l]``
     - RW
     - 6:0
     - tap register (source 0 to 127) driven on hub lane l
   * - 0x341 + 2l
     - ``HCTL[l]``
     - RW
     - 2:0
     - bit 0 ``EAST_EN``, bit 1 ``WEST_EN``, bit 2 ``SRC_EAST`` (hub input lane l from the westbound link)
   * - 0x3F0
     - ``TILE_PTERMS``
     - RO
     - 7:0
     - number of product terms
   * - 0x3F1
     - ``TILE_COND``
     - RO
     - 7:0
     - condition register

Term j lies at 0x100 + 16j, so terms 0 to 23 fill 0x100 to 0x27F.

Top registers (UNIT 0)
----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Bits
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 7:0
     - reads 0xD7
   * - 0x001
     - ``PTERMS``
     - RO
     - 7:0
     - product terms per tile
   * - 0x010
     - ``PWR_CTRL``
     - RW
     - 0
     - ``ON``: request the tiles. Cleared by a power fault
   * - 0x011
     - ``PWR_STATUS``
     - RO, W1C
     - 4:0
     - bit 0 ``ON`` (tiles up and in the ring), bit 1 ``BUSY`` (in transition), bit 2 ``GOOD`` (``trig_pwr_good`` synchronized), bit 3 ``REQ`` (``trig_pwr_req``), bit 4 ``FAULT`` (W1C)
   * - 0x020 + t
     - ``REC_ENABLE[t]``
     - RW
     - 7:0
     - bit c enables condition c of tile t for ``flush_req``
   * - 0x028 + t
     - ``REC_STICKY[t]``
     - W1C
     - 7:0
     - bit c records an enabled match of condition c of tile t
   * - 0x040
     - ``CAP_CTRL``
     - WP
     - 2:0
     - bit 0 ``ARM``, bit 1 ``READ``, bit 2 ``ABORT``
   * - 0x041
     - ``CAP_STATUS``
     - RO
     - 6:0
     - bit 0 ``ARMED``, bit 1 ``TRIGGERED``, bit 2 ``DONE``, bit 3 ``READING``, bit 4 ``ABORTED``, bit 5 ``WRAPPED``, bit 6 ``PENDING``
   * - 0x042
     - ``CAP_POST``
     - RW
     - 7:0
     - entries written after the trigger entry
   * - 0x043
     - ``CAP_WPTR``
     - RO
     - 7:0
     - next write address
   * - 0x048 + t
     - ``CAP_TRIG[t]``
     - RW
     - 7:0
     - bit c makes condition c of tile t a capture trigger
   * - 0x050
     - ``BIST_CTRL``
     - WP
     - 0
     - ``START``
   * - 0x051
     - ``BIST_STATUS``
     - RO
     - 3:0
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``FAIL_A``, bit 3 ``FAIL_B``

``ABORTED`` is cleared by the next ``READ``. ``DONE`` of ``BIST_STATUS`` and
its fail bits are cleared by the next ``START``.

Loading a signature
-------------------

We load a signature with the recovery bits disabled:

#. Write 0 to every ``REC_ENABLE[t]``.
#. Write ``PWR_CTRL.ON`` and poll ``PWR_STATUS`` until ``ON`` reads 1.
#. Write the tile registers: delays, selects, terms, OR plane, sequencers
   and hub lanes.
#. Write 1s to ``REC_STICKY`` to clear stale bits, then set ``REC_ENABLE``.
