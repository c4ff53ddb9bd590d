Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan alone and working concrete cases through it. Each fault below was shown
by a failing case. The table keeps the case, its severity, the fix now in the
Interface specification and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``) and live in ``tb/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Clamps between tiles on the scan path are enabled by the isolation
       register, which is itself in a chain, so shifting 0011 clamps half the
       cycles. The power-request register is in a chain too and drops the
       regulator request mid-pattern.
     - serious
     - While ``scan_mode`` is 1 the clamps are open and ``trig_pwr_req`` is
       held at 1. Scan needs VDD_TRIG on.
     - scan shift simulation of the final netlists (``make scan-shift``),
       with both values shifted through the isolation and request registers
   * - R2
     - Switching a ring bypass select while words are inside a tile position
       drops or repeats the words of a frame.
     - serious
     - The ring node quiesces (no new frame, arrivals answered not
       accepted), and the bypass moves only after no word has entered the
       internal ring for 32 cycles (33 cycles of quiesce on a quiet ring).
     - bench run ``test=power``: power-down and power-up under back-to-back
       frames to the top and to other tiles, every answer checked
   * - R3
     - One reset alone clears one pointer of an async FIFO, so stale words
       replay or a Gray pointer jumps several bits.
     - serious
     - Either reset clears both sides of both FIFOs through a handshake, and
       the node serves frames only when both sides are out of reset.
     - bench run ``test=resets``: each reset alone in mid-traffic and a frame
       in the first cycle after each
   * - R4
     - In ``fab_clk`` reset the plan passed frames round the node without the
       hop update, and the bypassed and served paths collided on
       ``ring_tx_``.
     - serious
     - The ``ring_clk`` side alone drives ``ring_tx_``. Every frame takes
       exactly D = 24 cycles and has its hop count updated.
     - bench run ``test=resets``: frames for the next node during
       ``fab_rst_n`` and back-to-back frames across both reset edges
   * - R5
     - Capture, read-out and BIST each use the SRAMs without one arbiter, so
       BIST overwrites a stalled read-out and X reaches ``cap_data``.
     - serious
     - One arbiter starts a user only when the others are idle, holds later
       requests and lets a ring write abort a stalled read-out.
     - bench run ``test=sram_users``: every pair of requests and the abort
   * - R6
     - The kit's model of ``fakeram_256x64`` ORs each write into the old
       word, so capture reads back wrong words and March C- fails.
     - serious
     - A project model with a plain write (``sim/fakeram_256x64.v``) is the
       macro's model in simulation and sign-off.
     - bench run ``test=capture`` (history wraps and is rewritten), and
       memory BIST on the final netlist
   * - R7
     - West-end port registers on a tree balanced to the tiles seemed to
       leave ``flush_req`` 200 ps short.
     - serious as reported
     - Port budgets count from the mean clock arrival, and port registers lie
       within 59 ps of it, so the insertion delay cancels. The integration
       notes publish the insertion delay.
     - routed timing of ``flush_req`` and ``cap_`` and the port-skew figure
       at every corner (sign-off ``timing`` and ``clocks`` at the top; the
       window is held on the routed database by ``flow/dtf_top/eco_clock.tcl``,
       40.7 ps at SS against 58.8 in ``make signoff`` at 9cbeec0, record
       ``dtf_release``)
   * - R8
     - With two bump rows, a tile under a single VDD_TRIG column drops up to
       3.3%, over the top's 2.0% share.
     - serious as reported
     - The bump map is in the specification with sites per tile and rail,
       VDD_TRIG and VSS in a checkerboard over the tiles, a strap under every
       bump, and the drop is estimated at placement.
     - IR estimate at placement per rail and tile
       (``make top-ir``, ``scripts/ir_top.tcl``), then sign-off ``ir`` at
       both levels (top VDD_TRIG 0.74%, and VDD 1.58% and VSS 1.29% as
       estimates, in ``make signoff`` at 9cbeec0, after a VDD site was added
       at the east end in commit 512b2a5, record ``dtf_top_window``)
   * - R9
     - Square tiles with 10 um channels give an 8.5:1 outline.
     - minor
     - The west region is sized for the top's logic and the VDD bumps of the
       SRAMs and west-end logic, aiming at 9:1 to 10:1.
     - ``make check-floorplan-top`` in ``make signoff`` (aspect ratio 9.20:1,
       seven channels of 9.83 um); CI places and checks the tile only
   * - R10
     - Configuration registers behind clock gates get no edge during a
       synchronous reset, so they are X after power-up.
     - minor
     - Configuration registers reset to disarmed, and their clock gates are
       enabled while reset is asserted.
     - four-state power-down simulation of the final netlist
       (``make power-down``)

Second review
-------------

A second reading of the plan and the requirements gave six further cases.
Each was settled in the specification and has a directed check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - ``flush_req`` was neither a pulse nor a level, so a second match
       could give no new edge or hold the core in flush.
     - serious
     - ``flush_req`` is 1 in each cycle after an enabled condition at E6.
       Sticky bits only record, and a set wins over a clear.
     - bench run ``test=latency`` (second match, set against clear)
   * - S2
     - A ``fab_rst_n`` pulse shorter than a ``ring_clk`` period is never
       seen by the ``ring_clk`` side, so stale FIFO words replay.
     - serious
     - Each reset is held in its own domain until the other domain has seen
       it.
     - bench run ``test=resets`` (2-cycle ``fab_rst_n`` pulse)
   * - S3
     - ``ring_rst_n`` in the middle of a tile write left half a frame in the
       internal ring, and the next frame's header was written as data.
     - serious
     - The ``fab_clk`` side sends a frame only when all four bytes have
       crossed, so the internal ring holds whole frames only.
     - bench run ``test=resets`` (``ring_rst_n`` during a tile write, then
       read-back)
   * - S4
     - Aborting a stalled read-out withdrew a beat or left the stream
       without ``cap_last``.
     - serious
     - The offered beat holds until taken and the stream always ends with
       ``cap_last``. ``CAP_STATUS.ABORTED`` marks it for discard.
     - bench run ``test=sram_users`` (abort while stalled on each beat)
   * - S5
     - ``ring_rst_n`` cut frames of other nodes and, on release, took a
       payload byte as a hop count.
     - serious
     - The specification lists the frames lost. After release the node
       passes nothing until ``ring_rx_frame`` has been low a cycle, and a
       frame is executed only when complete.
     - bench run ``test=resets``
   * - S6
     - A ``trig_pwr_good`` still high from an earlier power-down let the
       tiles start while VDD_TRIG was being switched off.
     - serious
     - ``trig_pwr_req`` rises only after ``trig_pwr_good`` was seen low. A
       fall of good without a request isolates at once and needs a full
       power-up.
     - bench run ``test=power`` (stale good, good falling)

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The isolation, bypass and tile reset registers of the sequencer and
       the top's reset synchronizer sit at the west end and drove 1,232
       clamp gates and every strip register up to 1 mm away in one cycle.
       The placed top missed setup by 1,236 ps on these nets alone.
     - serious
     - The controls and the reset pass one register stage per tile
       position (``dtf_control_pipe``). Every control takes the same path,
       so each position sees the power steps in order, and the sequencer
       waits 9 cycles, one more than the spread, after opening the clamps
       and after stopping the tile clocks. A power fault closes the clamps of tile t
       t+1 cycles after the sequencer does.
     - top placement timing (``runs/dtf_top_place.rst``), bench runs
       ``test=power`` and ``test=resets``

Release 1.1 review
------------------

The ECO plan of release 1.1, which adds the flush holdoff (Interface
specification, Flush holdoff), was reviewed in the same way, with the
released RTL, bench and flow beside the plan. The figures in the last
column come from the ECO's runs (record ``dtf_top_holdoff``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The 1.0 bench's ring run writes 0xFF to 0x002 and 0x030 as unused top
       addresses and expects 0 back. On release 1.1 they read 0x11 and 0xFF,
       and ``REC_HOLDOFF`` stays at 255. The model applies ring writes tens
       of cycles after the RTL, so once conditions are enabled later in the
       run the two flush once in 256 cycles at different phases, and the
       ``flush_req`` compares fail.
     - serious
     - The 1.1 bench is the 1.0 bench with the two new addresses taken out
       of the unused-address probes and the holdoff cases added to an
       existing run, because sign-off takes at most twelve runs. The cases
       write ``REC_HOLDOFF`` with ``REC_ENABLE`` at 0 and drive matches from
       taps, and the model applies a ``REC_HOLDOFF`` write in the RTL's
       cycle.
     - the 1.1 bench's holdoff cases in bench run ``test=latency``, with
       every 1.1 bench run on the ECO's RTL and final netlist (sign-off
       ``bench`` on ``signoff/dtf_top_holdoff.toml``), and the released bench
       on the 1.0 build. All 12 runs pass on the patched RTL (``bench`` 16
       of 16) and on the ECO's final netlist (``gatesim`` 24 of 24), and the
       released bench passes in the released top's sign-off.
   * - E2
     - The flat synthesis numbers every gate, so the patched synthesis
       renames nearly all of them, and the released netlist also holds scan,
       sizing, repair, hold and clock cells. A netlist comparison marks
       thousands of cells as changed, and replacing them breaks the
       placement keep.
     - serious
     - The change list comes from the RTL difference. The new registers take
       the patched synthesis's names, the counter, decode and read-back logic
       is synthesized alone as a small netlist, and that netlist joins the
       released one at nets found from register names (the D inputs of
       ``u_recovery.flush_req`` and ``u_ring_node.inj_data``, and the ring
       node's register bus). Equivalence with the patched synthesis proves
       the result.
     - sign-off ``equiv`` and ``frozen`` on ``signoff/dtf_top_holdoff.toml``
       (record ``dtf_top_holdoff``): ``equiv`` 6 of 6, ``frozen`` with
       ports, pins, pin order, outline and placement unchanged, 109 cells
       added and 0 moved.
   * - E3
     - Routing only the new nets stops the router. In an earlier clean run
       it found no access point (DRT-1231) on scan pins beside new hold
       buffers whose nets kept their old wires, and every free site of the
       final database holds a filler.
     - serious
     - The new cells are inserted as in the hold stage. Fillers are removed
       around them, each new cell is padded by a site, the other cells are
       locked during legalization, the nets of cells next to a new cell are
       routed again with the new nets, and the fillers are put back. The
       placement keep does not count the fillers, so none is excepted.
     - the ECO stage's router log (0 violations), sign-off ``routing`` and
       ``drc`` (record ``dtf_top_holdoff``): 792 nets routed again in five
       router iterations, none stopped on a pin, and both checks pass.
   * - E4
     - A SHA-256 start condition depends on bit-exact tools. Release 1.0's
       own build is lost, only the repeat run recorded sums, and a tool
       update can rebuild unchanged sources into different bytes, so the
       ECO would refuse to start.
     - serious
     - The ECO starts from the top's ``6_final.odb`` that ``make`` rebuilds
       from the released inputs. It stands for release 1.0 when the
       released top's sign-off on it passes with its figures within the
       record check of ``runs/signoff.csv``. Its SHA-256 is reported beside
       the release record's and is not required to match.
     - the released top's sign-off on the rebuilt database inside
       ``make signoff`` (record ``dtf_top_holdoff``), checked by
       ``eco/flush_holdoff/start.py`` before every ECO run and seen to fail
       on three bad reports (``make holdoff-start-faults``). The rebuilt
       database's SHA-256 equals the repeat run's record.
   * - E5
     - (a) A counter loaded from ``flush_req`` and compared at its own
       output lets flushes through in pairs (H = 5 gives cycles 11, 12, 19
       and 20). (b) New sinks on a west-end leaf move the port registers'
       clock, which sits 40.7 ps from the mean in a 58.8 ps window at SS.
       (c) The interface specification did not state the held request, nor
       the outcome of a ``REC_HOLDOFF`` write in a load cycle or of a match
       in the holdoff.
     - minor
     - (a) The counter loads at the edge that sets ``flush_req``. (b) The new
       registers take the clock leaf of the nearest ``u_recovery`` register
       whose leaf drives no port register, and the 1.0 flow's clock-window
       check sessions run again after the ECO. (c) Interface specification,
       Flush holdoff and Requests that meet.
     - (a) the held-condition cases of ``test=latency`` (H = 1 and 255, and
       loads of 3 and 9), which check every flush cycle against the model.
       A counter loaded from ``flush_req``, planted in a scratch copy of the
       RTL, failed that run. (b) the leaf of ``u_recovery.enable[55]``, which
       drives no port register; the clock-window sessions made no swap, and
       sign-off ``clocks`` reads the furthest port register 40.2 ps from the
       mean at SS (record ``dtf_top_holdoff``). (c) the specification
       sections named.

Ring answer mend review
-----------------------

Two faults of the ring node were found in releases 1.0 and 1.1 by cases
run against the Interface specification (A1, A2). The mend (implementation
plan, Ring answer mend) was then reviewed in the same way as the plan, by
working cases through the patched RTL, which gave three more (A3 to A5).
The bench cases named here are in ``eco/ring_answer/tb.patch``. Each failed
on release 1.1's RTL or, where release 1.1 did not have the fault, on a
scratch copy of the mended RTL without the fix, and passes on the mend.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - A1
     - A write of 0x48 to ``CAP_POST`` with ``trig_pwr_good`` falling 8 to
       24 ``fab_clk`` cycles after its ``DATA`` byte left with ``CTL`` 0x80,
       and ``CAP_POST`` then read 0x48. The node executed frames for the top
       as it sent them, and the clamps dropped the frame before it returned.
     - serious
     - A frame for the top is executed when it comes back whole and its
       answer is taken.
     - ``test=power``: writes to ``CAP_POST``, ``CAP_TRIG`` and
       ``REC_HOLDOFF`` and a read caught by a fault at 30 points, each
       checked against the read-back; ``test=resets``: ``ring_rst_n`` at 35
       points of two top writes' passage
   * - A2
     - After a fault that lost frame n and a quiesce that discarded n+1 to
       n+3, frame n+4 (a read of ``ID`` 19 cycles after ``trig_pwr_req``
       fell) left not accepted, in 8 of 52 cases, and at 1.88 ns with mixed
       frames. It was matched to n's entry, which shared its two tag bits.
     - serious
     - The list of frames in flight is cleared once the quiesce reports
       the internal ring empty.
     - ``test=power``: reads of ``ID`` and mixed tile and top frames over 0
       to 3 idle bytes and several fault times; ``test=registers``: mixed
       frames at 1.88 ns
   * - A3
     - With ``ON`` set for one cycle (cleared during the power-up), a
       frame that started in that cycle was dropped from the list by a
       ring-empty report that had not yet seen its first word. The tile
       executed it and it left not accepted.
     - minor
     - The report also waits for the word sent in its own cycle.
     - ``test=power``: a tile write and a ``CAP_POST`` write swept over the
       single ``ON`` cycle
   * - A4
     - With execution on return, a ``PWR_STATUS`` write clearing ``FAULT``
       or a ``PWR_CTRL`` write setting ``ON`` that was in flight at a fault
       acted up to 12 cycles after it, so the new fault was cleared or the
       tiles were requested again.
     - minor
     - When the sequencer acts on the fall with ``ON`` set, every frame in
       the internal ring is dropped from the answer path. Interface
       specification, Internal ring and Requests that meet.
     - ``test=power``: both writes swept over the fault time, ``FAULT``
       and ``ON`` read back
   * - A5
     - The specification still said that the top executes a frame as it is
       sent, that at most two frames are in flight (three at 2 ns), and that
       frames in the internal ring complete at a ``ring_rst_n``.
     - minor
     - Interface specification, Chip ring, Internal ring and Resets; Ring
       register map, Top registers.
     - the sections named
