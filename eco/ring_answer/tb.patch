--- a/tb/dtf_tb.sv
+++ b/tb/dtf_tb.sv
@@ -2237,6 +2237,536 @@
     tile_read(2, DELAY_BASE, value);
   endtask
 
+  // POWER FAULTS UNDER RING FRAMES
+  real    cut_time = -1.0;              // trig_pwr_good forced low at the pin
+  real    cut_data_time;                // ring_clk edge that took the DATA byte the cut was timed from
+  longint cut_data_cycle;
+  real    req_fall_time = -1.0;
+
+  always @(negedge trig_pwr_req)
+    req_fall_time = $realtime;
+
+  // Time of the ring_clk edge that takes byte `pos` of a frame that started
+  // at ring cycle `start`, from the edge found by the last cut.
+  function automatic real byte_time(longint start, int pos);
+    return cut_data_time + real'(start + pos + 1 - cut_data_cycle) * 2.0 * ring_half;
+  endfunction
+
+  function automatic string frame_bytes(int id);
+    string text;
+    text = $sformatf("%02h", host.frames[id].bytes[7:0]);
+    for (int k = 1; k < 5; k++)
+      text = {text, $sformatf(" %02h", host.frames[id].bytes[8*k +: 8])};
+    return text;
+  endfunction
+
+  // The regulator drops good `cycles` fab_clk periods after the ring_clk
+  // edge that takes the DATA byte of frame `id`. The edge is taken a
+  // picosecond late, once the ring host has counted it.
+  task automatic cut_good_after(int id, int cycles);
+    real wait_ns;
+    do begin
+      @(posedge ring_clk);
+      #0.001;
+    end while (host.frames[id].start < 0 || ring_cycle < host.frames[id].start + 5);
+    cut_data_cycle = ring_cycle;
+    cut_data_time = $realtime - 0.001;
+    wait_ns = real'(cycles) * 2.0 * fab_half - 0.001;
+    if (wait_ns > 0.0)
+      #(wait_ns);
+    good_cut = 1'b1;
+    regulator_drop = 1'b1;
+    cut_time = $realtime;
+  endtask
+
+  // Wait for the power-down that a cut started, then clear FAULT. The tiles
+  // are left off, and the clear is only posted, so that read-backs can
+  // follow it on the ring.
+  task automatic end_fault(string what);
+    bit [7:0] value;
+    poll_top(PWR_STATUS, 8'h1B, 8'h10, 40, what, value);
+    drain();
+    model.power_down();
+    model.pwr_ctrl = 1'b0;
+    host.tiles_on = 1'b0;
+    host.either = 1'b0;
+    good_cut = 1'b0;
+    regulator_drop = 1'b0;
+    post_top(PWR_STATUS, 8'h10);
+    flush_check = 1'b1;
+  endtask
+
+  // A top frame caught in the internal ring by a power fault must answer
+  // whether it was executed, so a write leaves accepted exactly when the
+  // register reads the new value afterwards. The first case cuts good every
+  // 4 cycles from 0 to 44 after the DATA byte, and the others every 8
+  // cycles in between.
+  task automatic caught_top_frames();
+    int       addresses[4];
+    bit [7:0] old_values[4];
+    bit [7:0] new_values[4];
+    int       first[4];
+    int       last[4];
+    int       step[4];
+    bit [7:0] value;
+    bit [7:0] expected;
+    bit       accepted;
+    bit       read_accepted;
+    bit       write;
+    int       id;
+    string    kind;
+    string    what;
+
+    for (int t = 0; t < TILES; t++)
+      post_top(REC_ENABLE + t, 8'h00);
+    drain();
+    addresses = '{CAP_POST, CAP_TRIG + 3, REC_HOLDOFF, CAP_POST};
+    old_values = '{8'h00, 8'hA5, 8'hFF, 8'h3C};
+    new_values = '{8'h48, 8'h5A, 8'h01, 8'h00};
+    first = '{0, 2, 6, 1};
+    last = '{44, 42, 46, 41};
+    step = '{4, 8, 8, 8};
+    for (int k = 0; k < 4; k++) begin
+      write = k < 3;
+      kind = write ? "write to" : "read of";
+      note($sformatf("%s %03h caught by a power fault %0d to %0d cycles after its DATA byte", kind, addresses[k], first[k], last[k]));
+      for (int cycles = first[k]; cycles <= last[k]; cycles += step[k]) begin
+        what = $sformatf("%s %03h, good cut %0d fab_clk cycles after the DATA byte", kind, addresses[k], cycles);
+        if (model.read_top(addresses[k]) != old_values[k])
+          top_write(addresses[k], old_values[k]);
+        flush_check = 1'b0;
+        host.either = 1'b1;
+        id = host.post(0, addresses[k], write, write ? new_values[k] : 8'h00, EXPECT_EITHER, 8'd0, 5, 1'b0);
+        fork
+          cut_good_after(id, cycles);
+        join_none
+        wait_frame(id);
+        accepted = host.frames[id].accepted;
+        end_fault(what);
+
+        access(0, addresses[k], 1'b0, 8'd0, read_accepted, value, EXPECT_ACCEPT, 1'b0);
+        expected = write && accepted ? new_values[k] : old_values[k];
+        if (value != expected)
+          fail($sformatf("%s (bytes %s): CTL %02h, then the register reads %02h, expected %02h", what, frame_bytes(id),
+                         {write, accepted, 6'd0}, value, expected));
+        if (!write && accepted && host.frames[id].data_back != old_values[k])
+          fail($sformatf("%s (bytes %s): CTL 40 with DATA %02h, expected %02h", what, frame_bytes(id),
+                         host.frames[id].data_back, old_values[k]));
+        model.write_top(addresses[k], value);
+        power_up();
+      end
+    end
+  endtask
+
+  // Frames every 5 + gap ring_clk cycles while good is cut near the time
+  // frame 2 enters the internal ring, so that it is lost or refused. The
+  // stream runs on past the power-down, and each frame is judged by the
+  // time its DATA byte arrived: before the fault, in the quiesce, or after
+  // the fall of trig_pwr_req. Top writes are also held to their read-back.
+  task automatic lost_frame_sweep(int gaps[$], int cuts[$], bit mixed, string what);
+    int       writable[$];
+    int       ids[$];
+    int       written[$];
+    int       reads[$];
+    bit [7:0] old_values[$];
+    int       used;
+    int       frames;
+    int       id;
+    int       unit;
+    int       address;
+    int       expected;
+    int       after;
+    int       checked;
+    bit [7:0] data;
+    bit [7:0] control;
+    bit [7:0] value;
+    bit       accepted;
+    real      period;
+    real      data_at;
+    string    where;
+    string    wanted;
+
+    for (int t = 0; t < TILES; t++)
+      post_top(REC_ENABLE + t, 8'h00);
+    drain();
+    writable = '{CAP_POST, REC_HOLDOFF};
+    for (int t = 0; t < TILES; t++)
+      writable.push_back(CAP_TRIG + t);
+    period = 2.0 * fab_half;
+    checked = 0;
+
+    foreach (gaps[g]) begin
+      // Frames 0 to 2, those that arrive in the 120 cycles or so from frame
+      // 2 to the end of the power-down, and three more.
+      frames = 3 + int'(120.0 * period / (2.0 * ring_half * (5 + gaps[g]))) + 3;
+      foreach (cuts[c]) begin
+        where = $sformatf("%s, %0d idle bytes between frames, good cut %0d fab_clk cycles after the DATA byte of frame 2",
+                          what, gaps[g], cuts[c]);
+        writable.shuffle();
+        used = 0;
+        ids.delete();
+        written.delete();
+        old_values.delete();
+        flush_check = 1'b0;
+        req_fall_time = -1.0;
+
+        // Stream
+        for (int n = 0; n < frames; n++) begin
+          case (mixed ? $urandom_range(5) : 0)
+            1, 4: begin
+              if (used < writable.size()) begin
+                address = writable[used++];
+                data = model.read_top(address) ^ 8'($urandom_range(1, 255));
+                written.push_back(n);
+                old_values.push_back(model.read_top(address));
+                id = host.post(0, address, 1'b1, data, EXPECT_EITHER, 8'd0, 5, 1'b0);
+              end else begin
+                id = host.post(0, TOP_ID, 1'b0, 8'h00, EXPECT_EITHER, 8'd0, 5, 1'b0);
+              end
+            end
+            2: id = host.post($urandom_range(1, 8), DELAY_BASE + $urandom_range(159), 1'b0, 8'h00, EXPECT_EITHER);
+            3: id = host.post($urandom_range(1, 8), DELAY_BASE + $urandom_range(159), 1'b1, 8'($urandom_range(7)), EXPECT_EITHER);
+            default: id = host.post(0, TOP_ID, 1'b0, 8'h00, EXPECT_EITHER, 8'd0, 5, 1'b0);
+          endcase
+          ids.push_back(id);
+          host.post_idle(gaps[g]);
+        end
+        fork
+          cut_good_after(ids[2], cuts[c]);
+        join_none
+        wait_frame(ids[ids.size() - 1]);
+        end_fault(where);
+
+        // Answers by arrival
+        after = 0;
+        foreach (ids[n]) begin
+          id = ids[n];
+          unit = host.frames[id].bytes[11:8];
+          control = host.frames[id].bytes[15:8];
+          accepted = host.frames[id].accepted;
+          data_at = byte_time(host.frames[id].start, 4);
+
+          // A frame takes two ring_clk cycles and a few fab_clk cycles to
+          // cross, so one that arrives near either end of the quiesce may
+          // go either way. One that arrives 50 cycles before the cut has
+          // come back before the clamps close.
+          if (req_fall_time > cut_time && data_at >= req_fall_time) begin
+            expected = unit == 0 ? EXPECT_ACCEPT : EXPECT_REJECT;
+            after++;
+          end else if (data_at >= cut_time + 3.0 * period && data_at + 4.0 * ring_half + 4.0 * period < req_fall_time) begin
+            expected = EXPECT_REJECT;
+          end else if (data_at < cut_time - 50.0 * period) begin
+            expected = EXPECT_ACCEPT;
+          end else begin
+            expected = EXPECT_EITHER;
+          end
+          if (expected == EXPECT_REJECT)
+            wanted = "ACCEPTED clear";
+          else if (unit == 0 && !control[7])
+            wanted = "ACCEPTED set and DATA d7";
+          else
+            wanted = "ACCEPTED set";
+          if ((expected == EXPECT_ACCEPT && !accepted) || (expected == EXPECT_REJECT && accepted)
+              || (accepted && unit == 0 && !control[7] && host.frames[id].data_back != 8'hD7))
+            fail($sformatf("%s: frame %0d (bytes %s), DATA byte %.1f fab_clk cycles after the cut and %.1f after trig_pwr_req fell, left with CTL %02h DATA %02h, expected %s",
+                           where, n, frame_bytes(id), (data_at - cut_time) / period, (data_at - req_fall_time) / period,
+                           control | {1'b0, accepted, 6'd0}, accepted && !control[7] ? host.frames[id].data_back : host.frames[id].bytes[39:32], wanted));
+        end
+        if (after < 2)
+          fail($sformatf("%s: %0d frames after the fall of trig_pwr_req, the stream is too short", where, after));
+        checked += after;
+
+        // Top writes against their read-back
+        reads.delete();
+        foreach (written[w]) begin
+          id = ids[written[w]];
+          reads.push_back(host.post(0, {host.frames[id].bytes[23:16], host.frames[id].bytes[31:24]}, 1'b0, 8'h00, EXPECT_ACCEPT, 8'd0, 5, 1'b0));
+        end
+        foreach (written[w]) begin
+          id = ids[written[w]];
+          wait_frame(reads[w]);
+          value = host.frames[reads[w]].data_back;
+          if (value != (host.frames[id].accepted ? host.frames[id].bytes[39:32] : old_values[w]))
+            fail($sformatf("%s: frame %0d (bytes %s) left with CTL %02h, then the register reads %02h (was %02h)", where,
+                           written[w], frame_bytes(id), host.frames[id].bytes[15:8] | {1'b0, host.frames[id].accepted, 6'd0}, value, old_values[w]));
+          model.write_top({host.frames[id].bytes[23:16], host.frames[id].bytes[31:24]}, value);
+        end
+        power_up();
+      end
+    end
+    note($sformatf("%s: %0d frames after the power-downs checked", what, checked));
+  endtask
+
+  // The same faults with mixed frames at a fab_clk period of 1.88 ns. The
+  // half period changes right after an edge, so no phase is cut short.
+  task automatic slow_lost_frames();
+    real saved;
+    drain();
+    saved = fab_half;
+    @(posedge fab_clk);
+    fab_half = 0.94;
+    lost_frame_sweep('{0, 1, 2, 3}, '{2, 6, 10, 14, 18, 22, 26}, 1'b1, "tile and top frames at a fab_clk period of 1.88 ns");
+    drain();
+    @(posedge fab_clk);
+    fab_half = saved;
+  endtask
+
+  // FRAMES AROUND THE ONE CYCLE OF ON
+  // A frame for the fabric that starts `ahead` ring_clk cycles from now,
+  // behind an empty queue. Returns the time of the edge that takes its DATA
+  // byte.
+  task automatic post_at(int unit, int address, bit write, bit [7:0] data, int ahead,
+                         output int id, output real data_at);
+    drain();
+    @(posedge ring_clk);
+    #0.001;
+    ring_send_from = ring_cycle + ahead;
+    data_at = $realtime - 0.001 + real'(ahead + 5) * 2.0 * ring_half;
+    id = host.post(unit, address, write, data, EXPECT_EITHER, 8'd0, 5, 1'b0);
+  endtask
+
+  // Fewest fab_clk cycles from the DATA byte to the answer of a frame: three
+  // to cross, three more words, and the internal ring's own transit.
+  function automatic int answer_floor(bit tiles_up);
+    return 3 + 3 + 8 * (tiles_up ? 3 : 1) + 2;
+  endfunction
+
+  // ON is cleared while the power-up waits for good, so ON stands for one
+  // cycle before the power-down quiesce. Good is let go one fab_clk cycle
+  // later at each point, and only the frame that crosses in the ON cycle may
+  // start. Term 0 of tile 0 cares for no input after the tile reset, so a
+  // write of ORPLANE[0] shows on flush_req.
+  task automatic on_cycle_frames();
+    int       id;
+    int       started;
+    bit       accepted;
+    bit       read_accepted;
+    bit       executed;
+    bit       for_top;
+    bit [7:0] value;
+    bit [7:0] old_value;
+    bit [7:0] new_value;
+    real      data_at;
+    real      period;
+    string    kind;
+    string    what;
+    string    done;
+    string    wanted;
+
+    if (host.tiles_on)
+      power_down();
+    period = 2.0 * fab_half;
+    access(0, REC_ENABLE, 1'b1, 8'h01, accepted, value, EXPECT_ACCEPT);
+    flush_check = 1'b0;
+    host.either = 1'b1;
+
+    for (int k = 0; k < 2; k++) begin
+      for_top = k == 1;
+      kind = for_top ? "write to CAP_POST" : "write to ORPLANE[0] of tile 0";
+      note($sformatf("%s in the one cycle of ON before a power-down", kind));
+      started = 0;
+      for (int offset = -4; offset <= 4; offset++) begin
+        // Power-up that ends at step 7
+        good_cut = 1'b1;
+        access(0, PWR_CTRL, 1'b1, 8'h01, accepted, value, EXPECT_ACCEPT);
+        while (trig_pwr_req !== 1'b1)
+          @(posedge fab_clk);
+        access(0, PWR_CTRL, 1'b1, 8'h00, accepted, value, EXPECT_ACCEPT);
+        while (regulator_good !== 1'b1)
+          @(posedge ring_clk);
+
+        // ON stands 64 fab_clk edges after the first edge that sees good.
+        // The ring side pushes the frame two ring_clk edges after its DATA
+        // byte, and the fab_clk side can start it at the third edge after.
+        // Offset 0 lines the two up.
+        old_value = model.read_top(CAP_POST);
+        new_value = old_value ^ 8'hA5;
+        if (for_top)
+          post_at(0, CAP_POST, 1'b1, new_value, 12, id, data_at);
+        else
+          post_at(1, ORPLANE_BASE, 1'b1, 8'h01, 12, id, data_at);
+        flush_log.delete();
+        #(data_at + 4.0 * ring_half - real'(63 - offset) * period - $realtime);
+        good_cut = 1'b0;
+        what = $sformatf("%s, good released at %.3f ns, %0d fab_clk cycles from the nominal ON cycle", kind, $realtime, offset);
+
+        // Executed against answered
+        wait_frame(id);
+        accepted = host.frames[id].accepted;
+        poll_top(PWR_STATUS, 8'h0B, 8'h00, 20, what, value);
+        good_cut = 1'b1;
+        model.power_down();
+
+        if (for_top) begin
+          access(0, CAP_POST, 1'b0, 8'd0, read_accepted, value, EXPECT_ACCEPT, 1'b0);
+          executed = value == new_value;
+          if (value != new_value && value != old_value)
+            fail($sformatf("%s: CAP_POST reads %02h, neither %02h nor %02h", what, value, old_value, new_value));
+          model.write_top(CAP_POST, value);
+        end else begin
+          executed = flush_log.size() > 0;
+        end
+        started += executed;
+        done = executed ? "executed" : "not executed";
+        wanted = executed ? "set" : "clear";
+        if (accepted != executed)
+          fail($sformatf("%s (bytes %s, DATA byte at %.3f ns): %s, left with CTL %02h, expected ACCEPTED %s", what,
+                         frame_bytes(id), data_at, done, host.frames[id].bytes[15:8] | {1'b0, accepted, 6'd0}, wanted));
+      end
+      if (started != 1)
+        fail($sformatf("%s: %0d points of the sweep executed the frame, expected exactly one, the frame sent in the ON cycle", kind, started));
+    end
+
+    access(0, REC_ENABLE, 1'b1, 8'h00, accepted, value, EXPECT_ACCEPT);
+    post_top(REC_STICKY, 8'hFF);
+    drain();
+    good_cut = 1'b0;
+    host.either = 1'b0;
+    wait_fab(8);
+    flush_check = 1'b1;
+  endtask
+
+  // WRITES IN FLIGHT AT A POWER FAULT
+  real req_rise_time = -1.0;
+
+  always @(posedge trig_pwr_req)
+    req_rise_time = $realtime;
+
+  task automatic cut_good_at(real at);
+    if (at > $realtime)
+      #(at - $realtime);
+    good_cut = 1'b1;
+    regulator_drop = 1'b1;
+    cut_time = $realtime;
+  endtask
+
+  // Good back and tiles up, FAULT kept
+  task automatic recover_from_fault();
+    drain();
+    model.power_down();
+    model.pwr_ctrl = 1'b0;
+    host.tiles_on = 1'b0;
+    good_cut = 1'b0;
+    regulator_drop = 1'b0;
+    power_up();
+    flush_check = 1'b1;
+  endtask
+
+  // A clear of FAULT is in flight when good falls again with the tiles up.
+  // FAULT must read 1 after the power-down whatever the answer, and the
+  // clear may be accepted only if its answer can have come before the
+  // fault, which acts at most three fab_clk edges after the cut.
+  task automatic fault_clear_in_flight();
+    int       id;
+    int       floor;
+    bit       accepted;
+    bit [7:0] value;
+    real      data_at;
+    real      period;
+    string    what;
+
+    note("clear of FAULT in flight at a new fault, good cut -4 to 44 cycles after its DATA byte");
+    period = 2.0 * fab_half;
+    floor = answer_floor(1'b1);
+    drain();
+    flush_check = 1'b0;
+    host.either = 1'b1;
+    host.tiles_on = 1'b0;
+    good_cut = 1'b1;
+    regulator_drop = 1'b1;
+    // Earlier fault
+    poll_top(PWR_STATUS, 8'h1B, 8'h10, 40, "first fault", value);
+    recover_from_fault();
+    top_read(PWR_STATUS, value);
+    if (value[4:0] != 5'b11101)
+      fail($sformatf("PWR_STATUS %02h with the tiles up again after a fault, expected 1d", value));
+
+    for (int cycles = -4; cycles <= 44; cycles += 2) begin
+      what = $sformatf("write of 10 to PWR_STATUS, good cut %0d fab_clk cycles after its DATA byte", cycles);
+      flush_check = 1'b0;
+      host.either = 1'b1;
+      host.tiles_on = 1'b0;
+      post_at(0, PWR_STATUS, 1'b1, 8'h10, 4, id, data_at);
+      fork
+        cut_good_at(data_at + real'(cycles) * period);
+      join_none
+      wait_frame(id);
+      accepted = host.frames[id].accepted;
+      poll_top(PWR_STATUS, 8'h0B, 8'h00, 20, what, value);
+      if (!value[4])
+        fail($sformatf("%s (bytes %s, cut at %.3f ns): left with CTL %02h, then PWR_STATUS reads %02h, expected FAULT set",
+                       what, frame_bytes(id), cut_time, host.frames[id].bytes[15:8] | {1'b0, accepted, 6'd0}, value));
+      if (accepted && cycles + GOOD_EDGES + 1 < floor)
+        fail($sformatf("%s (bytes %s, cut at %.3f ns): left with CTL c0, but the fault acted before its answer could be taken",
+                       what, frame_bytes(id), cut_time));
+      recover_from_fault();
+    end
+
+    top_write(PWR_STATUS, 8'h10);
+    top_read(PWR_STATUS, value);
+    if (value[4])
+      fail($sformatf("PWR_STATUS %02h after FAULT was cleared", value));
+  endtask
+
+  // A write of ON is in flight at a fault. The fault clears ON, and the
+  // write must not set it again, so ON reads 0 after the power-down and
+  // trig_pwr_req stays low without a new request.
+  task automatic fault_on_in_flight();
+    int       id;
+    int       floor;
+    bit       accepted;
+    bit       read_accepted;
+    bit       rose;
+    bit [7:0] value;
+    real      data_at;
+    real      period;
+    string    what;
+
+    note("write of ON in flight at a fault, good cut -4 to 44 cycles after its DATA byte");
+    period = 2.0 * fab_half;
+    floor = answer_floor(1'b1);
+    for (int cycles = -4; cycles <= 44; cycles += 4) begin
+      what = $sformatf("write of 01 to PWR_CTRL, good cut %0d fab_clk cycles after its DATA byte", cycles);
+      flush_check = 1'b0;
+      host.either = 1'b1;
+      host.tiles_on = 1'b0;
+      post_at(0, PWR_CTRL, 1'b1, 8'h01, 4, id, data_at);
+      req_fall_time = -1.0;
+      fork
+        cut_good_at(data_at + real'(cycles) * period);
+      join_none
+      wait_frame(id);
+      accepted = host.frames[id].accepted;
+      for (int n = 0; n < 400 && req_fall_time < 0.0; n++)
+        @(posedge fab_clk);
+      while ($realtime < req_fall_time + 100.0 * period)
+        @(posedge fab_clk);
+      rose = req_rise_time > req_fall_time;
+      access(0, PWR_CTRL, 1'b0, 8'd0, read_accepted, value, EXPECT_ACCEPT, 1'b0);
+      if (req_fall_time < 0.0)
+        fail($sformatf("%s: trig_pwr_req did not fall", what));
+      if (rose)
+        fail($sformatf("%s (bytes %s, cut at %.3f ns): left with CTL %02h, and trig_pwr_req rose again at %.3f ns, %.1f fab_clk cycles after it fell",
+                       what, frame_bytes(id), cut_time, host.frames[id].bytes[15:8] | {1'b0, accepted, 6'd0}, req_rise_time, (req_rise_time - req_fall_time) / period));
+      if (value[0])
+        fail($sformatf("%s (bytes %s, cut at %.3f ns): left with CTL %02h, then PWR_CTRL reads %02h, expected 00",
+                       what, frame_bytes(id), cut_time, host.frames[id].bytes[15:8] | {1'b0, accepted, 6'd0}, value));
+      if (accepted && cycles + GOOD_EDGES + 1 < floor)
+        fail($sformatf("%s (bytes %s, cut at %.3f ns): left with CTL c0, but the fault acted before its answer could be taken",
+                       what, frame_bytes(id), cut_time));
+
+      // End a power-up that a late write started
+      if (rose || value[0]) begin
+        good_cut = 1'b0;
+        regulator_drop = 1'b0;
+        access(0, PWR_CTRL, 1'b1, 8'h00, read_accepted, value, EXPECT_EITHER);
+        poll_top(PWR_STATUS, 8'h0B, 8'h00, 60, what, value);
+      end
+      post_top(PWR_STATUS, 8'h10);
+      recover_from_fault();
+    end
+  endtask
+
   // RESETS
   task automatic test_resets();
     bit [7:0] value;
@@ -2399,6 +2929,78 @@
     end
   endtask
 
+  // TOP WRITES CAUGHT BY RING_RST_N
+  // Two top writes back to back, with ring_rst_n from each ring_clk cycle of
+  // their passage. The pins cannot show whether a frame lost in the delay
+  // line was executed, so the reset's own time decides: one that acts before
+  // the answer can have been taken leaves the register as it was, and one
+  // that acts later may find the write done. A write whose CTL byte left
+  // changed its register exactly when ACCEPTED was set, even if the rest of
+  // the frame was cut short.
+  task automatic ring_reset_top_writes();
+    int       addresses[2];
+    int       ids[2];
+    bit [7:0] old_values[2];
+    bit [7:0] new_values[2];
+    bit [7:0] value;
+    bit       accepted;
+    bit       control_left;
+    bit       allowed;
+    longint   first;
+    longint   acted;
+    int       floor;
+    real      after_data;
+    string    state;
+    string    what;
+    string    fate;
+
+    addresses = '{CAP_POST, CAP_TRIG + 6};
+    floor = answer_floor(host.tiles_on);
+    state = host.tiles_on ? "tiles up" : "tiles off";
+    note($sformatf("ring_rst_n across two top writes, %s", state));
+    for (int offset = 0; offset <= 34; offset++) begin
+      drain();
+      foreach (addresses[n]) begin
+        old_values[n] = model.read_top(addresses[n]);
+        new_values[n] = old_values[n] ^ 8'(7 * offset + 1 + n);
+      end
+      first = ring_cycle + 4;
+      ring_send_from = first;
+      foreach (addresses[n])
+        ids[n] = host.post(0, addresses[n], 1'b1, new_values[n], EXPECT_EITHER, 8'd0, 5, 1'b0);
+      schedule_ring_reset(first + offset, 3);
+      drain();
+      wait_ring(12);
+      if (host.frames[ids[0]].start != first)
+        fail($sformatf("write to %03h started at ring cycle %0d, planned %0d", addresses[0], host.frames[ids[0]].start, first));
+
+      // Read-back by the reset's time
+      acted = first + offset + 3;             // third edge after the pin falls
+      foreach (addresses[n]) begin
+        access(0, addresses[n], 1'b0, 8'd0, accepted, value, EXPECT_ACCEPT, 1'b0);
+        after_data = real'(acted - host.frames[ids[n]].start - 5) * ring_half / fab_half;
+        control_left = host.frames[ids[n]].start + 1 + RING_DELAY < first + offset;
+        what = $sformatf("%s, ring_rst_n from ring cycle %0d, write to %03h (bytes %s) started at %0d, reset acting %.1f fab_clk cycles after its DATA byte",
+                         state, first + offset, addresses[n], frame_bytes(ids[n]), host.frames[ids[n]].start, after_data);
+        if (control_left)
+          allowed = value == (host.frames[ids[n]].accepted ? new_values[n] : old_values[n]);
+        else if (after_data <= real'(floor))
+          allowed = value == old_values[n];
+        else
+          allowed = value == old_values[n] || value == new_values[n];
+        if (!control_left)
+          fate = "lost before its CTL byte left";
+        else
+          fate = $sformatf("left with CTL %02h%s", host.frames[ids[n]].bytes[15:8] | {1'b0, host.frames[ids[n]].accepted, 6'd0},
+                           host.frames[ids[n]].lost ? ", then cut short" : "");
+        if (!allowed)
+          fail($sformatf("%s: %s, then the register reads %02h (was %02h, written %02h)", what, fate, value, old_values[n], new_values[n]));
+        model.write_top(addresses[n], value);
+      end
+      ambiguous_writes.delete();
+    end
+  endtask
+
   // SRAM USERS
   task automatic new_history(int post_count);
     longint origin;
@@ -2931,6 +3533,7 @@
     wait (started);
     if (test_name == "registers") begin
       test_registers();
+      slow_lost_frames();
       test_done = 1'b1;
     end
   end
@@ -2955,6 +3558,12 @@
     wait (started);
     if (test_name == "power") begin
       test_power();
+      caught_top_frames();
+      lost_frame_sweep('{0, 1, 2, 3}, '{4, 10, 16, 22, 28}, 1'b0, "reads of ID");
+      lost_frame_sweep('{0, 1, 2, 3}, '{8, 16, 24}, 1'b1, "tile and top frames");
+      fault_clear_in_flight();
+      fault_on_in_flight();
+      on_cycle_frames();
       test_done = 1'b1;
     end
   end
@@ -2963,6 +3572,9 @@
     wait (started);
     if (test_name == "resets") begin
       test_resets();
+      ring_reset_top_writes();
+      power_up();
+      ring_reset_top_writes();
       test_done = 1'b1;
     end
   end
