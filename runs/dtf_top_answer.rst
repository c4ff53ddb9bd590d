Ring answer top
===============

Release 1.1 answered some executed frames with ``ACCEPTED`` clear around a
power fault, in two ways (design review A1 and A2). This record covers the
bench cases that showed both, the mend, and the top laid out again from
release 1.1's sources with the mend (implementation plan, Ring answer mend).
All runs were made on 24 December 2026 on this machine's 15 cores, from a
new, empty build folder.

Bench cases
-----------

The cases are in ``eco/ring_answer/tb.patch`` and join the runs
``test=power``, ``test=registers`` (at 2.0 ns, with a stretch at 1.88 ns)
and ``test=resets``. On release 1.1's RTL with the new bench::

    run/test=power: BENCH FAIL 20 mismatches
    write to 042, good cut 8 fab_clk cycles after the DATA byte (bytes 00 80 00 42 48): CTL 80, then the register reads 48, expected 00
    frame 6 (bytes 00 00 00 00 00), DATA byte 17.7 ... after trig_pwr_req fell, left with CTL 00 DATA 00, expected ACCEPTED set and DATA d7
    run/test=registers,fab_period_ns=2.0: BENCH FAIL 12 mismatches
    0 idle bytes ... good cut 6 ...: frame 10 (bytes 00 00 00 00 00) ... 8.6 after trig_pwr_req fell, left with CTL 00 DATA 00

The ``CAP_POST`` write failed at cuts 8, 12, 16, 20 and 24 cycles after its
``DATA`` byte (5 of 12 points), and the reads of ``ID`` after a lost frame
in 6 of 20 combinations of spacing and cut, as the faults were first
reported. ``ring_rst_n`` in the passage of two top writes gave 12 more
mismatches in ``test=resets``, because release 1.1 executed a top write as
it was sent.

The review of the mend (design review A3 and A4) added cases that failed
on scratch copies of the mended RTL without each fix, and not in the
repository::

    without the wait for the word in ring_idle's own cycle:
    write to ORPLANE[0] of tile 0, good released ... 0 fab_clk cycles from the nominal ON cycle (bytes 00 81 03 00 01 ...): executed, left with CTL 81, expected ACCEPTED set
    without the drop of frames in flight at a power fault:
    write of 10 to PWR_STATUS, good cut 28 fab_clk cycles after its DATA byte (bytes 00 80 00 11 10 ...): left with CTL c0, then PWR_STATUS reads 00, expected FAULT set
    write of 01 to PWR_CTRL, good cut 28 ...: left with CTL c0, and trig_pwr_req rose again ... 2.0 fab_clk cycles after it fell

On the mended RTL all twelve runs end in ``BENCH PASS`` (16 of 16 items).
The bench's wall time grew by about a tenth. The power run now simulates
143 us (28 us before) and the resets run 73 us (34 us). A denser sweep made
outside the bench (every cut from -6 to 44 cycles, 0 to 3 idle bytes, at
1.176, 1.5, 1.88 and 2.0 ns) gave no mismatch. It is not part of the
patch.

Not checked by the bench: a read of a top register has no side effect, so
an executed read answered not accepted cannot be told from an unexecuted
one at the pins. In the band between the earliest time a frame's answer can
be taken and the time its ``CTL`` byte leaves, a ``ring_rst_n`` or a fault
allows either outcome at the pins, and only the read-back is checked there.

Layout
------

An edit of release 1.1's routed database was not chosen (implementation
plan, Ring answer mend, Layout): the released synthesis keeps no net of the
top registers' read mux output, which execution on return needs. The top
was laid out again from release 1.1's sources with the mend by the
released top flow, with its settings and thread count (10), in
``build/dtf_top_answer`` (``make answer-handoff``, 02:14 to 03:10 UTC, 56
minutes, beside release 1.0's top flow). The west pins were placed from
release 1.0's io placement (``eco/ring_answer/pins_released.tcl``). Placed
at io placement, their 1,136 shapes were equal to release 1.0's, and the
flow logged::

    [INFO FLW-1203] 112 pins placed where release 1.0's top has them.

.. list-table:: Flow stages, release 1.0's top and the new top, this machine
   :header-rows: 1

   * - Stage
     - Release 1.0's top
     - New top
   * - synthesis, chip area
     - 38,301 um2
     - 38,327 um2
   * - clock tree stage, setup at SS after repair
     - +22.4 ps
     - +30.7 ps
   * - Vt swaps on the routed database
     - 196, 1 pin over 320 ps
     - 126, 2 pins over 320 ps
   * - hold stage
     - 750 buffers, 2,831 nets routed again
     - 646 buffers and 3 band repeaters (the two slew pins and one at
       314 ps), 2,779 nets routed again
   * - clock-window sessions
     - 3 swaps, setup +8.6 ps, hold +10.3 ps at FF
     - 0 swaps, setup +23.6 ps, hold +7.4 ps at FF

Sign-off
--------

``signoff run signoff/dtf_top_answer.toml -j 12`` first ended in
``SIGNOFF FAIL`` with 29 checks passed. ``crossings`` found two crossings
without an entry::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_ring_node.u_answer_fifo.write_binary[2] (fab_clk) to u_ring_node.u_answer_fifo.g_write_pointer_sync[2].u_sync.stage1 (ring_clk), u_ring_node.u_request_fifo.write_binary[2] ...

A pointer's top Gray bit equals its top binary bit, and the new synthesis
keeps one register for both in the two FIFOs' write pointers (release 1.0's
synthesis kept ``write_gray[2]``). The configuration's synchronizer entry
now names them, as it already named the answer FIFO's read pointer.
``record`` had no row for the configuration. The run again with
``--record`` (03:36 to 03:56 UTC) ended in::

    SIGNOFF PASS dtf_top_answer: 30 passed; not applicable: antenna, rebuilt, faults, record

Excerpt of its items::

    frozen   ports, pins, pin_order, outline: 0 changes
    equiv    77 of 77 outputs, 1858 of 1858 registers' next states, 1878 of 1878 macro inputs proved equal
    slack    setup/func/SS 0.04354 ns, u_control_pipe.isolate_q[0]$_DFF_P_/QN to u_tile_1/scan_in[1]
    slack    hold/func/FF 0.007411 ns, u_hub_link.west_stage_2_3_q[14]$_SDFF_PN0_/QN to position_data_q[17]$_SDFF_PN0_/SI
    slack    setup tiles_off/SS 0.052625 ns, shift/SS 0.6934 ns
    clocks   port_skew/func/SS/fab_clk 0.02467 ns (at most 0.0588), u_recovery.flush_req$_SDFF_PN0_/CLK at 0.8914, mean 0.9161
    clocks   slew/func/TT 47.304 ps (at most 60)
    electrical slew/func/SS worst wire1947/A 0.3003 ns (at most 0.32)
    ir       VDD_TRIG 0.74143 %, VDD 1.5791 %, VSS 1.2901 % (at most 2)
    power    94.05 mW on the run test=workload, mode func, corner TT
    mutants  all 27 of 30; control 19 of 20
    bench    12 runs BENCH PASS, 8 snapshots a cycle

.. list-table:: Release 1.1's top against the new top (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.1 (``dtf_top_holdoff``)
     - New top (``dtf_top_answer``)
   * - setup at SS
     - +8.8 ps
     - +43.5 ps
   * - hold at FF
     - +6.3 ps (SRAM data pin, estimate)
     - +7.4 ps (hub link into a channel register's scan input)
   * - port window at SS
     - 40.2 of 58.8 ps
     - 24.7 of 58.8 ps
   * - mean ``fab_clk`` arrival at the port registers, SS
     - 0.92 ns
     - 0.92 ns (0.9161)
   * - clock slew at TT
     - 55.1 ps
     - 47.3 ps
   * - power at TT, VDD drop (estimates)
     - 94.00 mW, 1.58%
     - 94.05 mW, 1.58%

The power and the VDD and VSS drops rest on the SRAM's typical-only view and
its 3 mW budget, so they are estimates. Three mutants of the sample survive
(two FIFO write enables and a reset value of the condition pipeline's first
stage) and one control mutant (``line_control`` reset), each listed with its
reason in the release note.
