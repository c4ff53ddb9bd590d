--- a/tb/dtf_tb.sv
+++ b/tb/dtf_tb.sv
@@ -143,9 +143,33 @@
   longint      good_rise_edge = -1;
   longint      req_fall_edge = -1;      // register edge at which trig_pwr_req fell
 
+  // TIMED TOP WRITES
+  // The model takes a ring write when its answer returns, long after the
+  // ring node executed it. A frame that starts a whole number of common
+  // periods of both clocks after another meets the same clock phases, so
+  // it is executed exactly that many fab_clk cycles later. A reference write
+  // whose edge shows on flush_req gives the slots, and the model takes
+  // writes sent in them at their own edges.
+  typedef struct {
+    longint   landing;                  // fab_count of the edge that takes the write
+    longint   slot;                     // ring cycle at which the frame must start
+    int       frame;
+    int       address;
+    bit [7:0] data;
+  } timed_write_t;
+
+  longint       fab_count;              // fab_clk edges, through resets
+  timed_write_t timed_writes[$];
+  longint       slot_start = -1;        // ring cycle at which the reference frame started
+  longint       slot_edge;              // fab_count of the edge that took it
+  int           slot_ring_cycles;       // one common period of both clocks
+  int           slot_fab_cycles;
+
   always @(posedge fab_clk) begin
     bit [1023:0] next_taps;
 
+    fab_count++;
+
     if (!fab_rst_n) begin
       if (fab_low_edges == 0)
         model.reset_all();
@@ -179,6 +203,13 @@
           fail($sformatf("flush_req %0b, model %0b, register edge %0d", flush_req, model.flush_req, fab_edge - 1));
       end
       model.step(core_tap, uncore_tap, fab_edge);
+      while (timed_writes.size() > 0 && timed_writes[0].landing <= fab_count) begin
+        if (host.frames[timed_writes[0].frame].start != timed_writes[0].slot)
+          fail($sformatf("timed write to %03h started at ring cycle %0d, planned %0d", timed_writes[0].address,
+                         host.frames[timed_writes[0].frame].start, timed_writes[0].slot));
+        model.write_top(timed_writes[0].address, timed_writes[0].data);
+        void'(timed_writes.pop_front());
+      end
 
       if (scan_out !== 9'd0)
         fail($sformatf("scan_out %03h with scan_mode low", scan_out));
@@ -324,9 +355,9 @@
     if (!f.accepted)
       return;
     if (write) begin
-      if (unit == 0)
+      if (unit == 0 && !f.timed)
         model.write_top(address, data);
-      else
+      else if (unit != 0)
         model.write_tile(unit - 1, address, data);
       if (unit != 0 && address >= SEQ_CTRL && address < SEQ_CTRL + 16 && address % 4 != 0 && int'(data) > max_count)
         max_count = data;
@@ -703,6 +734,120 @@
     flush_log.delete();
   endtask
 
+  // As pulse(), with the script's first cycle at register edge `origin`.
+  task automatic pulse_from(longint origin, int indices[$], int at[$], int length, bit level = 1'b1);
+    int          span;
+    bit [1023:0] entry;
+    longint      first_edge;
+    span = 1;
+    foreach (at[n])
+      if (at[n] + length > span)
+        span = at[n] + length;
+    @(negedge fab_clk);
+    while (fab_edge < origin - 1)
+      @(negedge fab_clk);
+    tap_script_first = 1'b1;
+    for (int c = 0; c < span; c++) begin
+      entry = tap_rest;
+      foreach (indices[n])
+        if (c >= at[n] && c < at[n] + length)
+          entry[indices[n]] = level;
+      tap_script.push_back(entry);
+    end
+    run_script(first_edge);
+    if (first_edge != origin)
+      fail($sformatf("tap script started at register edge %0d, planned %0d", first_edge, origin));
+  endtask
+
+  // Check that, since flush_log was cleared, flush_req was set at the register
+  // edges origin + offsets[n] and at no other up to origin + span.
+  task automatic expect_flushes(longint origin, int offsets[$], int span, string what);
+    string seen;
+    string wanted;
+    bit    differ;
+    while (fab_edge < origin + span)
+      @(posedge fab_clk);
+    differ = flush_log.size() != offsets.size();
+    foreach (flush_log[n])
+      if (n < offsets.size() && flush_log[n] != origin + offsets[n])
+        differ = 1'b1;
+    if (differ) begin
+      seen = "";
+      wanted = "";
+      foreach (flush_log[n])
+        seen = {seen, $sformatf(" E%0d", flush_log[n] - origin)};
+      foreach (offsets[n])
+        wanted = {wanted, $sformatf(" E%0d", offsets[n])};
+      fail($sformatf("%s: flush_req at%s, expected%s", what, seen == "" ? " none" : seen, wanted == "" ? " none" : wanted));
+    end
+    flush_log.delete();
+  endtask
+
+  // Register edges of flush_req for a match held from E`first` for `length`
+  // cycles with REC_HOLDOFF `hold` and the counter at 0.
+  function automatic void holdoff_train(int first, int hold, int length, output int offsets[$]);
+    offsets.delete();
+    for (int e = first; e < first + length; e += hold + 1)
+      offsets.push_back(e);
+  endfunction
+
+  // Write a top register whose new value starts flush_req at the next edge,
+  // and keep the frame's start and the edge that took it as the reference.
+  task automatic find_slots(int address, bit [7:0] data);
+    int fab_ps;
+    int ring_ps;
+    int common;
+    int other;
+    int rest;
+    int id;
+    fab_ps = 2 * int'(fab_half * 1000.0);
+    ring_ps = 2 * int'(ring_half * 1000.0);
+    common = fab_ps;
+    other = ring_ps;
+    while (other != 0) begin
+      rest = common % other;
+      common = other;
+      other = rest;
+    end
+    slot_ring_cycles = fab_ps / common;
+    slot_fab_cycles = ring_ps / common;
+    drain();
+    flush_log.delete();
+    id = host.post(0, address, 1'b1, data);
+    wait_frame(id);
+    if (flush_log.size() == 0) begin
+      fail("the reference write for timed slots gave no flush_req");
+      return;
+    end
+    slot_start = host.frames[id].start;
+    slot_edge = flush_log[0] - 1 + fab_count - fab_edge;
+    note($sformatf("top writes starting at ring cycle %0d + %0dk land at fab_clk edge %0d + %0dk",
+                   slot_start, slot_ring_cycles, flush_log[0] - 1, slot_fab_cycles));
+  endtask
+
+  // Post a top write in the first slot at least `lead` ring_clk cycles ahead.
+  // Returns the register edge, as fab_edge counts, that takes the write.
+  task automatic post_timed(int address, bit [7:0] data, output longint landing, input int lead = 4);
+    longint       turns;
+    timed_write_t write;
+    if (slot_start < 0) begin
+      fail("timed write before the reference slot is known");
+      landing = fab_edge + 100;
+      return;
+    end
+    drain();
+    turns = (ring_cycle + lead - slot_start + slot_ring_cycles - 1) / slot_ring_cycles;
+    write.slot = slot_start + turns * slot_ring_cycles;
+    write.landing = slot_edge + turns * slot_fab_cycles;
+    write.address = address;
+    write.data = data;
+    ring_send_from = write.slot;
+    write.frame = host.post(0, address, 1'b1, data);
+    host.frames[write.frame].timed = 1'b1;
+    timed_writes.push_back(write);
+    landing = write.landing - (fab_count - fab_edge);
+  endtask
+
   // CAPTURE READ-OUT
   typedef struct packed {
     bit [63:0] cond;
@@ -1150,6 +1295,211 @@
       fail($sformatf("REC_STICKY[2] %02h after a disabled match, expected 00", value));
   endtask
 
+  // FLUSH HOLDOFF
+  // REC_HOLDOFF is written while no enabled match is near, or in a timed
+  // slot, so the model's counter runs in step with the RTL's.
+  task automatic test_holdoff();
+    int       local_tap;
+    int       other_tap;
+    int       far_tap;
+    int       quick_tap;
+    int       holds[$];
+    int       offsets[$];
+    bit [7:0] patterns[$];
+    bit [7:0] value;
+    longint   origin;
+    longint   written;               // register edge of a timed write
+    longint   later;
+    longint   load;
+    longint   waited;
+    int       count;
+    int       trigger_at;
+
+    local_tap = tap_index(2, 5);
+    other_tap = tap_index(2, 6);
+    far_tap = tap_index(7, 9);
+
+    note("REVISION and REC_HOLDOFF");
+    top_read(REVISION, value);
+    if (value != 8'h11)
+      fail($sformatf("REVISION reads %02h, expected 11", value));
+    top_read(REC_HOLDOFF, value);
+    if (value != 8'h00)
+      fail($sformatf("REC_HOLDOFF reads %02h after reset, expected 00", value));
+    post_top(REVISION, 8'h00);
+    void'(host.post(0, REVISION, 1'b0, 8'd0));
+    patterns = '{8'h5A, 8'hA5, 8'hFF, 8'h00};
+    foreach (patterns[n]) begin
+      post_top(REC_HOLDOFF, patterns[n]);
+      void'(host.post(0, REC_HOLDOFF, 1'b0, 8'd0));
+      void'(host.post(0, REC_HOLDOFF + 1, 1'b0, 8'd0));
+    end
+    drain();
+
+    note("tile 2 conditions 0 and 1 from core taps 5 and 6, tile 0 condition 1 from tile 7 core tap 9");
+    arm_condition(2, 1, 1, 1, 6);
+    load_signature(64'h02);
+
+    note("reference slot: REC_ENABLE[2] written against a held match");
+    tap_rest[local_tap] = 1'b1;
+    wait_fab(20);
+    find_slots(REC_ENABLE + 2, 8'h03);
+
+    note("REC_HOLDOFF 0: the held match flushes in every cycle until REC_ENABLE[2] drops it in a timed slot");
+    post_timed(REC_ENABLE + 2, 8'h02, written);
+    while (fab_edge < written + 10)
+      @(posedge fab_clk);
+    tap_rest[local_tap] = 1'b0;
+    if (flush_log.size() == 0 || flush_log[flush_log.size() - 1] != written)
+      fail($sformatf("last flush_req of the held match at register edge %0d, REC_ENABLE[2] written at %0d",
+                     flush_log.size() == 0 ? -1 : flush_log[flush_log.size() - 1], written));
+    for (int n = 1; n < flush_log.size(); n++)
+      if (flush_log[n] != flush_log[n - 1] + 1)
+        fail($sformatf("held match with REC_HOLDOFF 0: no flush_req at register edge %0d", flush_log[n - 1] + 1));
+    top_write(REC_ENABLE + 2, 8'h03);
+    wait_fab(30);
+    flush_log.delete();
+
+    holds = '{0, 255, 1};
+    foreach (holds[n]) begin
+      note($sformatf("REC_HOLDOFF %0d: a match held for %0d cycles", holds[n], 3 * (holds[n] + 1)));
+      top_write(REC_HOLDOFF, 8'(holds[n]));
+      pulse('{local_tap}, '{0}, 3 * (holds[n] + 1), origin);
+      holdoff_train(7, holds[n], 3 * (holds[n] + 1), offsets);
+      expect_flushes(origin, offsets, 3 * (holds[n] + 1) + 20, $sformatf("REC_HOLDOFF %0d, match held", holds[n]));
+    end
+
+    note("REC_HOLDOFF 1: local and far-end latency");
+    pulse('{far_tap}, '{0}, 1, origin);
+    expect_flushes(origin, '{11}, 30, "far-end match");
+    pulse('{far_tap}, '{0}, 4, origin);
+    expect_flushes(origin, '{11, 13}, 30, "far-end match held 4 cycles");
+    pulse('{local_tap, far_tap}, '{0, 0}, 1, origin);
+    expect_flushes(origin, '{7, 11}, 30, "local and far-end matches from one cycle");
+    pulse('{local_tap, far_tap}, '{3, 0}, 1, origin);
+    expect_flushes(origin, '{10}, 30, "far-end match one cycle after a local one");
+
+    note("REC_HOLDOFF written in the cycle of a load: the next load takes it");
+    top_write(REC_HOLDOFF, 8'd3);
+    post_timed(REC_HOLDOFF, 8'd9, written);
+    pulse_from(written - 11, '{local_tap}, '{0}, 30);
+    expect_flushes(written - 11, '{7, 11, 15, 25, 35}, 50, "REC_HOLDOFF 3, then 9 written at the load at E11");
+
+    note("REC_HOLDOFF written while the count runs: the count goes on");
+    post_timed(REC_HOLDOFF, 8'd2, written);
+    pulse_from(written - 12, '{local_tap}, '{0}, 24);
+    expect_flushes(written - 12, '{7, 17, 20, 23, 26, 29}, 50, "REC_HOLDOFF 9, then 2 written 5 cycles into the count");
+
+    note("matches in a holdoff: dropped, sticky bits set, capture triggered");
+    top_write(REC_HOLDOFF, 8'd255);
+    top_write(REC_STICKY + 2, 8'hFF);
+    post_top(CAP_TRIG + 2, 8'h02);
+    post_top(CAP_POST, 8'd3);
+    drain();
+    top_write(CAP_CTRL, ARM);
+    wait_fab(30);
+    pulse('{local_tap, other_tap}, '{0, 10}, 1, origin);
+    top_write(REC_STICKY + 2, 8'h01);
+    pulse('{local_tap}, '{0}, 1, later);
+    if (later >= origin + 255)
+      fail("second match of condition 0 came after the holdoff");
+    top_read(REC_STICKY + 2, value);
+    if (value != 8'h03)
+      fail($sformatf("REC_STICKY[2] %02h after matches in a holdoff, expected 03", value));
+    expect_flushes(origin, '{7}, 7 + 256 + 10, "matches in a holdoff of 255");
+    capture_status(value);
+    if (value[ARMED] || !value[TRIGGERED] || !value[DONE])
+      fail($sformatf("CAP_STATUS %02h after a trigger in a holdoff", value));
+    read_out(count);
+    void'(compare_entries("capture triggered in a holdoff"));
+    trigger_at = -1;
+    foreach (entries[n])
+      if (entries[n].cond[17] && trigger_at < 0)
+        trigger_at = n;
+    if (trigger_at != entries.size() - 4)
+      fail($sformatf("trigger entry at %0d of %0d, expected 3 entries after it", trigger_at, entries.size()));
+    post_top(CAP_TRIG + 2, 8'h00);
+    drain();
+
+    note("ring_rst_n alone in a holdoff of 40, then a match held into its first free cycle");
+    top_write(REC_HOLDOFF, 8'd40);
+    origin = fab_edge + 20;
+    fork
+      pulse_from(origin, '{local_tap, local_tap}, '{0, 38}, 4);
+      begin
+        while (fab_edge < origin + 10)
+          @(posedge fab_clk);
+        schedule_ring_reset(ring_cycle + 1, 4);
+      end
+    join
+    expect_flushes(origin, '{7, 48}, 60, "ring_rst_n in a holdoff of 40");
+    wait_ring(20);
+    top_read(REC_HOLDOFF, value);
+    if (value != 8'd40)
+      fail($sformatf("REC_HOLDOFF reads %02h after ring_rst_n, expected 28", value));
+
+    note("tiles powered down in a holdoff: no condition, no request, no load");
+    top_write(REC_HOLDOFF, 8'd255);
+    pulse('{local_tap}, '{0}, 1, origin);
+    req_fall_edge = -1;
+    power_down();
+    if (req_fall_edge < 0 || req_fall_edge >= origin + 7 + 255)
+      fail($sformatf("trig_pwr_req fell %0d cycles after the load, not within the holdoff", req_fall_edge - origin - 7));
+    pulse('{local_tap, other_tap, far_tap}, '{0, 0, 0}, 4, later);
+    expect_flushes(origin, '{7}, later - origin + 20, "matches with the tiles off");
+    arm_condition(2, 0, 0, 0, 5);
+    arm_condition(2, 1, 1, 1, 6);
+    load_signature(64'h03 << 16);
+    while (fab_edge < origin + 7 + 256)
+      @(posedge fab_clk);
+    pulse('{local_tap, local_tap}, '{0, 3}, 1, origin);
+    expect_flushes(origin, '{7}, 7 + 256 + 10, "first matches after the tiles came back");
+
+    // Tile reset leaves match input 0 on core tap 0 with value 0, so a care
+    // bit and an OR-plane bit arm a condition that matches while that tap is
+    // low. Two frames are then enough to match again before a count that
+    // fab_rst_n failed to clear would have run out.
+    note("fab_rst_n alone in a holdoff of 255 clears REC_HOLDOFF and the count");
+    quick_tap = tap_index(2, 0);
+    tap_rest[quick_tap] = 1'b1;
+    regulator_delay = 1;
+    pulse('{local_tap}, '{0}, 1, origin);
+    expect_flushes(origin, '{7}, 8, "load before fab_rst_n");
+    load = origin + 7 + fab_count - fab_edge;
+    flush_check = 1'b0;
+    fab_reset(4);
+    ring_send_from = ring_cycle + 1;
+    good_rise_edge = -1;
+    void'(host.post(0, REC_ENABLE + 2, 1'b1, 8'h01));
+    void'(host.post(0, PWR_CTRL, 1'b1, 8'h01));
+    waited = 0;
+    while (good_rise_edge < 0 && waited < 400) begin
+      @(posedge fab_clk);
+      waited++;
+    end
+    if (good_rise_edge < 0)
+      fail("no power-up after fab_rst_n");
+    while (fab_edge < good_rise_edge + 36)
+      @(posedge fab_clk);
+    host.tiles_on = 1'b1;
+    model.power_up();
+    post_tile(2, CARE_BASE, 8'h01);
+    post_tile(2, ORPLANE_BASE, 8'h01);
+    origin = fab_edge + 75;
+    if (origin + 7 + fab_count - fab_edge >= load + 256)
+      fail($sformatf("match after fab_rst_n planned %0d cycles after the load, past the old holdoff", origin + 7 + fab_count - fab_edge - load));
+    pulse_from(origin, '{quick_tap}, '{0}, 1, 1'b0);
+    expect_flushes(origin, '{7}, 20, "first match after fab_rst_n");
+    top_write(REC_ENABLE + 2, 8'h00);
+    top_read(REC_HOLDOFF, value);
+    if (value != 8'h00)
+      fail($sformatf("REC_HOLDOFF reads %02h after fab_rst_n, expected 00", value));
+    regulator_delay = 6;
+    drain();
+    wait_fab(40);
+    flush_check = 1'b1;
+  endtask
+
   // HUB LINKS
   task automatic test_hub();
     int       stages[8][8];
@@ -1259,7 +1609,7 @@
     void'(host.post(0, CAP_POST, 1'b0, 8'd0));
     void'(host.post(0, TOP_ID, 1'b0, 8'd0));
     void'(host.post(0, TOP_PTERMS, 1'b0, 8'd0));
-    unused_top = '{'h002, 'h00F, 'h012, 'h01F, 'h030, 'h044, 'h047, 'h052, 'h0FF, 'h100, 'h1010, 'h8020, 'hFFFF};
+    unused_top = '{'h00F, 'h012, 'h01F, 'h044, 'h047, 'h052, 'h0FF, 'h100, 'h1010, 'h8020, 'hFFFF};
     foreach (unused_top[n]) begin
       post_top(unused_top[n], 8'hFF);
       void'(host.post(0, unused_top[n], 1'b0, 8'd0));
@@ -2556,6 +2906,7 @@
     wait (started);
     if (test_name == "latency") begin
       test_latency();
+      test_holdoff();
       test_done = 1'b1;
     end
   end
--- a/tb/dtf_tb_pkg.sv
+++ b/tb/dtf_tb_pkg.sv
@@ -7,10 +7,12 @@
   // TOP REGISTERS
   localparam int TOP_ID      = 'h000;
   localparam int TOP_PTERMS  = 'h001;
+  localparam int REVISION    = 'h002;
   localparam int PWR_CTRL    = 'h010;
   localparam int PWR_STATUS  = 'h011;
   localparam int REC_ENABLE  = 'h020;
   localparam int REC_STICKY  = 'h028;
+  localparam int REC_HOLDOFF = 'h030;
   localparam int CAP_CTRL    = 'h040;
   localparam int CAP_STATUS  = 'h041;
   localparam int CAP_POST    = 'h042;
@@ -75,6 +77,7 @@
     bit        ambiguous;      // fate unknown: executed or not
     bit        ignore;         // wiped by fab_rst_n whatever its answer
     bit        blinding;       // may move flush_req at a cycle the bench can't see
+    bit        timed;          // top write that the model takes at its own edge
     bit [7:0]  data_back;
     longint    posted;
     longint    start;
