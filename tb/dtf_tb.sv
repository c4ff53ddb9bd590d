module dtf_tb;

  import dtf_model_pkg::*;
  import dtf_tb_pkg::*;


  // PORTS
  logic         fab_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [511:0] core_tap = '0;
  logic [511:0] uncore_tap = '0;
  logic         flush_req;
  logic [63:0]  cap_data;
  logic         cap_valid;
  logic         cap_last;
  logic         cap_ready = 1'b0;
  logic [7:0]   ring_rx_data = '0;
  logic         ring_rx_frame = 1'b0;
  logic [7:0]   ring_tx_data;
  logic         ring_tx_frame;
  logic         trig_pwr_req;
  logic         trig_pwr_good;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  dtf_top dut (
    .fab_clk       (fab_clk),
    .ring_clk      (ring_clk),
    .fab_rst_n     (fab_rst_n),
    .ring_rst_n    (ring_rst_n),
    .core_tap      (core_tap),
    .uncore_tap    (uncore_tap),
    .flush_req     (flush_req),
    .cap_data      (cap_data),
    .cap_valid     (cap_valid),
    .cap_last      (cap_last),
    .cap_ready     (cap_ready),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_frame (ring_rx_frame),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_frame (ring_tx_frame),
    .trig_pwr_req  (trig_pwr_req),
    .trig_pwr_good (trig_pwr_good),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string    test_name;
  int       seed;
  int       errors;
  dtf_model model;
  ring_host host;

  function automatic void note(string text);
    $display("%8.3f us  %s", $realtime / 1000.0, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  real fab_half;
  real ring_half;

  initial begin
    real period;
    period = 1.176;
    void'($value$plusargs("period_ns=%f", period));
    // Runs bound by ring frames may ask for a slower fab_clk, within the 2 ns
    // for which the ring delay D holds, to spend fewer cycles per frame.
    void'($value$plusargs("fab_period_ns=%f", period));
    fab_half = period / 2.0;
    forever #(fab_half) fab_clk = ~fab_clk;
  end

  initial begin
    ring_half = 2.5;
    #0.37;
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // REGULATOR
  int regulator_delay = 6;        // ring_clk cycles from a change of the request to good
  bit regulator_stale;            // good stays high after the request falls
  bit regulator_drop;             // good forced low
  bit regulator_target;
  int regulator_count;
  bit regulator_good;
  bit good_cut;                   // good forced low from a chosen fab_clk edge

  always @(posedge ring_clk) begin
    if (trig_pwr_req !== regulator_target) begin
      regulator_target <= trig_pwr_req;
      regulator_count <= regulator_delay;
    end else if (regulator_drop) begin
      regulator_good <= 1'b0;
    end else if (regulator_count != 0) begin
      regulator_count <= regulator_count - 1;
    end else if (!(regulator_stale && !regulator_target)) begin
      regulator_good <= regulator_target;
    end
  end

  assign trig_pwr_good = regulator_good && !good_cut;

  // FAB_CLK SIDE
  longint      fab_edge;            // edges since fab_rst_n was released
  int          fab_low_edges;
  bit          flush_check = 1'b1;
  int          flush_blind;
  longint      flush_log[$];
  longint      flush_cycles;
  longint      flush_compared;
  bit [1023:0] tap_rest;            // {uncore_tap, core_tap} between scripts
  bit [1023:0] tap_script[$];
  bit          tap_script_first;
  longint      tap_script_edge;
  bit          taps_random;
  bit          taps_sparse;         // random taps high one cycle in eight
  bit [1023:0] random_mask;
  int          ready_percent = 100;
  bit          ready_hold;
  int          ready_limit = -1;     // beats to take before cap_ready stays low
  bit          seen_valid;
  bit          seen_ready;
  bit          seen_last;
  bit [63:0]   seen_data;
  bit [64:0]   beats[$];
  bit          req_seen;
  int          good_low_run;
  bit          good_low_since_req;
  bit          good_seen;
  longint      good_fall_edge = -1;
  longint      good_rise_edge = -1;
  longint      req_fall_edge = -1;      // register edge at which trig_pwr_req fell

  always @(posedge fab_clk) begin
    bit [1023:0] next_taps;

    if (!fab_rst_n) begin
      if (fab_low_edges == 0)
        model.reset_all();
      fab_low_edges++;
      fab_edge = 0;
      seen_valid = 1'b0;
      req_seen = 1'b0;
      good_low_since_req = 1'b0;
      if (fab_low_edges > 3) begin
        if (flush_req !== 1'b0)
          fail("flush_req high while fab_rst_n is asserted");
        if (cap_valid !== 1'b0)
          fail("cap_valid high while fab_rst_n is asserted");
        if (trig_pwr_req !== 1'b0)
          fail("trig_pwr_req high while fab_rst_n is asserted");
      end
    end else begin
      fab_low_edges = 0;
      fab_edge++;

      // flush against the model
      if (flush_req === 1'b1) begin
        flush_log.push_back(fab_edge - 1);
        flush_cycles++;
      end
      if (flush_blind > 0) begin
        flush_blind--;
      end else if (flush_check && host.blinding == 0 && fab_edge > 4) begin
        flush_compared++;
        if (flush_req !== model.flush_req)
          fail($sformatf("flush_req %0b, model %0b, register edge %0d", flush_req, model.flush_req, fab_edge - 1));
      end
      model.step(core_tap, uncore_tap, fab_edge);

      if (scan_out !== 9'd0)
        fail($sformatf("scan_out %03h with scan_mode low", scan_out));

      // capture port rules
      if (fab_edge > 4) begin
        if (seen_valid && !seen_ready) begin
          if (cap_valid !== 1'b1)
            fail("cap_valid fell before its beat was taken");
          else if (cap_data !== seen_data || cap_last !== seen_last)
            fail("cap_data or cap_last moved while cap_ready was low");
        end
        if (cap_valid === 1'b1 && cap_ready)
          beats.push_back({cap_last, cap_data});
      end
      seen_valid = cap_valid;
      seen_ready = cap_ready;
      seen_data = cap_data;
      seen_last = cap_last;

      // power request only after good was seen low
      if (req_seen && !trig_pwr_req)
        good_low_since_req = 1'b0;
      if (good_low_run >= 2)
        good_low_since_req = 1'b1;
      if (!req_seen && trig_pwr_req === 1'b1 && !good_low_since_req)
        fail("trig_pwr_req rose without trig_pwr_good seen low");
      if (req_seen && trig_pwr_req === 1'b0)
        req_fall_edge = fab_edge - 1;
      req_seen = trig_pwr_req;
    end

    good_low_run = trig_pwr_good ? 0 : good_low_run + 1;
    if (good_seen && !trig_pwr_good)
      good_fall_edge = fab_edge;
    if (!good_seen && trig_pwr_good)
      good_rise_edge = fab_edge;
    good_seen = trig_pwr_good;

    // TAP DRIVERS
    if (tap_script.size() > 0) begin
      if (tap_script_first) begin
        tap_script_edge = fab_edge;
        tap_script_first = 1'b0;
      end
      next_taps = tap_script.pop_front();
    end else if (taps_random) begin
      for (int i = 0; i < 32; i++)
        next_taps[32*i +: 32] = taps_sparse ? $urandom & $urandom & $urandom : $urandom;
      next_taps = (next_taps & random_mask) | (tap_rest & ~random_mask);
    end else begin
      next_taps = tap_rest;
    end
    core_tap <= next_taps[511:0];
    uncore_tap <= next_taps[1023:512];
    cap_ready <= !ready_hold && (ready_limit < 0 || beats.size() < ready_limit) && ($urandom_range(99) < ready_percent);
  end

  // RING HOST

  longint   ring_cycle;
  longint   ring_send_from;          // no byte leaves before this cycle
  bit [8:0] rx_byte[64];
  int       rx_frame_id[64];
  int       rx_pos[64];
  int       rx_class[64];
  longint   ring_reset_at = 0;          // the power-on reset reaches the node only after its synchronizer
  longint   ring_reset_end = 12;
  longint   ring_release_at = -100;
  bit       ring_in_reset = 1'b1;
  bit       ring_wait_idle;
  bit       last_rx_frame;
  longint   fab_reset_from[$];         // ring cycles of fab_rst_n windows
  longint   fab_reset_to[$];
  bit [31:0] ambiguous_writes[$];      // {unit, address, data}
  int       max_count;                 // longest sequencer count loaded in any tile

  // Outcome of a fabric frame once the fab_rst_n windows around its arrival
  // are known. Writes that arrive just before the reset are wiped by it, and
  // those near its end may or may not be executed.
  function automatic int resolve_outcome(int id);
    longint s;
    longint a;
    longint r;
    bit     near_start;
    bit     near_end;
    bit     tile;
    int     outcome;
    s = host.frames[id].start;
    outcome = host.frames[id].outcome;
    tile = host.frames[id].bytes[11:8] >= 1 && host.frames[id].bytes[11:8] <= 8;
    for (int w = 0; w < fab_reset_from.size(); w++) begin
      a = fab_reset_from[w];
      r = fab_reset_to[w];
      near_start = s >= a - 34 && s <= a + 2;
      near_end = s >= r - 34 && s <= r + 12;
      if (tile && host.frames[id].posted <= a && s > a + 2)
        return EXPECT_REJECT;
      if (near_start && near_end) begin
        host.frames[id].ambiguous = 1'b1;
        return outcome == EXPECT_REJECT ? EXPECT_REJECT : EXPECT_EITHER;
      end
      if (near_start) begin
        host.frames[id].ignore = 1'b1;
        return outcome == EXPECT_REJECT ? EXPECT_REJECT : EXPECT_EITHER;
      end
      if (s > a + 2 && s < r - 34)
        return EXPECT_REJECT;
      if (near_end)
        return outcome == EXPECT_REJECT ? EXPECT_REJECT : EXPECT_EITHER;
    end
    return outcome;
  endfunction

  function automatic void finish_frame(int id);
    bit [3:0]  unit;
    bit        write;
    int        address;
    bit [7:0]  data;
    bit [7:0]  expected;
    frame_t    f;
    // a reset may have begun between the answer's CTL byte and its DATA byte
    if (host.frames[id].fabric && host.frames[id].start >= 0)
      void'(resolve_outcome(id));
    f = host.frames[id];
    host.frames[id].done = 1'b1;
    host.pending--;
    unit = f.bytes[11:8];
    write = f.bytes[15];
    address = {f.bytes[23:16], f.bytes[31:24]};
    data = f.bytes[39:32];
    if (f.blinding) begin
      host.blinding--;
      flush_blind = unit != 0 ? 24 + max_count : 24;
    end
    if (!f.fabric || f.ignore)
      return;
    if (f.lost || f.ambiguous) begin
      if (write)
        ambiguous_writes.push_back({8'(unit), 16'(address), data});
      return;
    end
    if (!f.accepted)
      return;
    if (write) begin
      if (unit == 0)
        model.write_top(address, data);
      else
        model.write_tile(unit - 1, address, data);
      if (unit != 0 && address >= SEQ_CTRL && address < SEQ_CTRL + 16 && address % 4 != 0 && int'(data) > max_count)
        max_count = data;
    end else if (f.model_check) begin
      foreach (ambiguous_writes[n])
        if (ambiguous_writes[n][31:8] == {8'(unit), 16'(address)})
          return;
      if (unit == 0 && model.top_static(address))
        expected = model.read_top(address);
      else if (unit != 0 && model.tile_static(address))
        expected = model.read_tile(unit - 1, address);
      else
        return;
      if (f.data_back !== expected)
        fail($sformatf("read unit %0d address %03h gave %02h, expected %02h", unit, address, f.data_back, expected));
    end
  endfunction

  function automatic void mark_lost(int id, int pos);
    host.frames[id].lost = 1'b1;
    if (pos == host.frames[id].length - 1)
      finish_frame(id);
  endfunction

  function automatic void check_tx(longint c);
    longint   s;
    int       index;
    int       id;
    int       pos;
    int       outcome;
    bit [7:0] sent;
    bit [7:0] got;
    bit       write;

    s = c - RING_DELAY;
    index = int'(s % 64);
    id = s >= 1 ? rx_frame_id[index] : -1;
    pos = s >= 1 ? rx_pos[index] : 0;

    // ring_rst_n windows on the output
    if (c >= ring_reset_at && c < ring_reset_at + 3) begin
      if (id >= 0)
        mark_lost(id, pos);
      return;
    end
    if (c >= ring_reset_at + 3 && (ring_in_reset || ring_release_at < ring_reset_at || c < ring_release_at + RING_DELAY)) begin
      if (ring_tx_frame !== 1'b0)
        fail($sformatf("ring_tx_frame high in cycle %0d, inside a ring_rst_n window", c));
      if (id >= 0)
        mark_lost(id, pos);
      return;
    end
    if (s < 1)
      return;

    case (rx_class[index])
      RX_ANY: begin
        if (id >= 0)
          mark_lost(id, pos);
        return;
      end
      RX_DROP: begin
        if (ring_tx_frame !== 1'b0)
          fail($sformatf("byte of cycle %0d passed, but the node must drop it", s));
        if (id >= 0)
          mark_lost(id, pos);
        return;
      end
      default: ;
    endcase

    if (!rx_byte[index][8]) begin
      if (ring_tx_frame !== 1'b0 || ring_tx_data !== rx_byte[index][7:0])
        fail($sformatf("idle byte %02h of cycle %0d left as frame %0b data %02h", rx_byte[index][7:0], s, ring_tx_frame, ring_tx_data));
      return;
    end
    if (ring_tx_frame !== 1'b1) begin
      fail($sformatf("frame byte of cycle %0d (frame %0d byte %0d) missing at ring_tx_ %0d cycles later", s, id, pos, RING_DELAY));
      if (id >= 0)
        mark_lost(id, pos);
      return;
    end
    if (id < 0)
      return;

    sent = host.frames[id].bytes[8*pos +: 8];
    got = ring_tx_data;
    write = host.frames[id].bytes[15];
    if (pos == 0) begin
      if (got !== sent - 8'd1)
        fail($sformatf("frame %0d left with HOP %02h, sent %02h", id, got, sent));
    end else if (!host.frames[id].fabric) begin
      if (got !== sent)
        fail($sformatf("passing frame %0d byte %0d changed from %02h to %02h", id, pos, sent, got));
    end else begin
      case (pos)
        1: begin
          if ((got & 8'hBF) !== (sent & 8'hBF))
            fail($sformatf("frame %0d CTL came back %02h, sent %02h", id, got, sent));
          host.frames[id].accepted = got[6];
          outcome = resolve_outcome(id);
          if (outcome == EXPECT_ACCEPT && !got[6])
            fail($sformatf("frame %0d (unit %0d address %02h%02h) not accepted", id, sent[3:0], host.frames[id].bytes[23:16], host.frames[id].bytes[31:24]));
          if (outcome == EXPECT_REJECT && got[6])
            fail($sformatf("frame %0d (unit %0d address %02h%02h) accepted, expected not accepted", id, sent[3:0], host.frames[id].bytes[23:16], host.frames[id].bytes[31:24]));
        end
        4: begin
          if (host.frames[id].accepted && !write && !host.frames[id].lost)
            host.frames[id].data_back = got;
          else if (got !== sent)
            fail($sformatf("frame %0d DATA changed from %02h to %02h", id, sent, got));
        end
        default: begin
          if (got !== sent)
            fail($sformatf("frame %0d byte %0d changed from %02h to %02h", id, pos, sent, got));
        end
      endcase
    end
    if (pos == host.frames[id].length - 1)
      finish_frame(id);
  endfunction

  longint ring_reset_cycle = -1;     // scheduled ring_rst_n
  int     ring_reset_length;

  always @(posedge ring_clk) begin
    bit [8:0] byte_out;
    int       id;
    int       pos;
    int       klass;
    int       index;

    ring_cycle++;
    host.cycle = ring_cycle;
    check_tx(ring_cycle - 1);

    // ring_rst_n
    if (ring_reset_cycle >= 0 && ring_cycle >= ring_reset_cycle) begin
      ring_rst_n <= 1'b0;
      ring_in_reset = 1'b1;
      ring_reset_at = ring_cycle;
      ring_reset_end = ring_cycle + ring_reset_length;
      ring_reset_cycle = -1;
    end else if (ring_in_reset && ring_cycle == ring_reset_end) begin
      ring_rst_n <= 1'b1;
      ring_in_reset = 1'b0;
      ring_release_at = ring_cycle;
      ring_wait_idle = last_rx_frame;
    end

    // next byte
    if (host.send_queue.size() > 0 && ring_cycle >= ring_send_from) begin
      byte_out = host.send_queue.pop_front();
      id = host.send_frame.pop_front();
      pos = host.send_pos.pop_front();
    end else begin
      byte_out = {1'b0, 8'($urandom)};
      id = -1;
      pos = 0;
    end
    if (id >= 0 && pos == 0)
      host.frames[id].start = ring_cycle;

    if (ring_in_reset)
      klass = ring_cycle < ring_reset_at + 3 ? RX_ANY : RX_DROP;
    else if (ring_wait_idle && byte_out[8])
      klass = RX_DROP;
    else begin
      ring_wait_idle = 1'b0;
      klass = RX_NORMAL;
    end

    index = int'(ring_cycle % 64);
    rx_byte[index] = byte_out;
    rx_frame_id[index] = id;
    rx_pos[index] = pos;
    rx_class[index] = klass;
    last_rx_frame = byte_out[8];
    ring_rx_frame <= byte_out[8];
    ring_rx_data <= byte_out[7:0];
  end

  // RING ACCESS
  task automatic wait_frame(int id);
    while (!host.frames[id].done)
      @(posedge ring_clk);
  endtask

  int done_mark;

  // Wait for the frames posted so far, while others may still be posted.
  task automatic wait_posted();
    int last;
    last = host.frames.size();
    for (int id = done_mark; id < last; id++)
      wait_frame(id);
    done_mark = last;
  endtask

  task automatic drain();
    while (host.pending > 0 || host.send_queue.size() > 0)
      @(posedge ring_clk);
  endtask

  task automatic access(int unit, int address, bit write, bit [7:0] data, output bit accepted,
                        output bit [7:0] value, input int outcome = EXPECT_AUTO, input bit model_check = 1'b1);
    int id;
    id = host.post(unit, address, write, data, outcome, 8'd0, 5, model_check);
    wait_frame(id);
    accepted = host.frames[id].accepted && !host.frames[id].lost;
    value = host.frames[id].data_back;
  endtask

  task automatic top_write(int address, bit [7:0] data);
    bit       accepted;
    bit [7:0] value;
    access(0, address, 1'b1, data, accepted, value);
  endtask

  task automatic top_read(int address, output bit [7:0] value);
    bit accepted;
    access(0, address, 1'b0, 8'd0, accepted, value);
  endtask

  task automatic tile_write(int t, int address, bit [7:0] data);
    bit       accepted;
    bit [7:0] value;
    access(t + 1, address, 1'b1, data, accepted, value);
  endtask

  task automatic tile_read(int t, int address, output bit [7:0] value);
    bit accepted;
    access(t + 1, address, 1'b0, 8'd0, accepted, value);
  endtask

  function automatic void post_tile(int t, int address, bit [7:0] data);
    void'(host.post(t + 1, address, 1'b1, data));
  endfunction

  function automatic void post_top(int address, bit [7:0] data);
    void'(host.post(0, address, 1'b1, data));
  endfunction

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Poll a top register until (value & mask) == want.
  task automatic poll_top(int address, bit [7:0] mask, bit [7:0] want, int limit, string what, output bit [7:0] value);
    bit accepted;
    for (int n = 0; n < limit; n++) begin
      access(0, address, 1'b0, 8'd0, accepted, value, EXPECT_EITHER);
      if (accepted && (value & mask) == want)
        return;
    end
    fail($sformatf("%s: register %03h still %02h after %0d reads", what, address, value, limit));
  endtask

  // RESETS AND POWER
  task automatic fab_reset(int cycles);
    @(posedge fab_clk);
    fab_rst_n <= 1'b0;
    fab_reset_from.push_back(ring_cycle);
    fab_reset_to.push_back(64'h7fff_ffff_ffff);
    host.tiles_on = 1'b0;
    repeat (cycles) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    fab_reset_to[fab_reset_to.size() - 1] = ring_cycle;
  endtask

  task automatic schedule_ring_reset(longint at_cycle, int length);
    ring_reset_length = length;
    ring_reset_cycle = at_cycle;
    while (ring_reset_cycle >= 0 || ring_in_reset)
      @(posedge ring_clk);
  endtask

  task automatic start_up();
    bit [7:0] value;
    bit       accepted;
    repeat (20) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    while (ring_in_reset)
      @(posedge ring_clk);
    wait_ring(16);
    access(0, TOP_PTERMS, 1'b0, 8'd0, accepted, value, EXPECT_ACCEPT, 1'b0);
    if (value < 12 || value > 24)
      fail($sformatf("PTERMS reads %0d, outside 12 to 24", value));
    model.pterms = value;
    top_read(TOP_ID, value);
  endtask

  task automatic power_up();
    bit [7:0] value;
    bit       accepted;
    host.either = 1'b1;
    access(0, PWR_CTRL, 1'b1, 8'h01, accepted, value, EXPECT_ACCEPT);
    poll_top(PWR_STATUS, 8'h03, 8'h01, 40, "power-up", value);
    if (value[3:2] != 2'b11)
      fail($sformatf("PWR_STATUS %02h with tiles on, expected GOOD and REQ", value));
    wait_posted();
    host.tiles_on = 1'b1;
    model.power_up();
    host.either = 1'b0;
    access(1, TILE_PTERMS, 1'b0, 8'd0, accepted, value, EXPECT_ACCEPT, 1'b0);
    model.pterms = value;
  endtask

  task automatic power_down();
    bit [7:0] value;
    bit       accepted;
    host.either = 1'b1;
    host.tiles_on = 1'b0;
    flush_check = 1'b0;
    access(0, PWR_CTRL, 1'b1, 8'h00, accepted, value, EXPECT_ACCEPT);
    poll_top(PWR_STATUS, 8'h0B, 8'h00, 40, "power-down", value);
    wait_posted();
    model.power_down();
    host.either = 1'b0;
    wait_fab(8);
    flush_check = 1'b1;
  endtask

  // TAP HELPERS
  function automatic int tap_index(int t, int source);
    return source < 64 ? 64 * t + source : 512 + 64 * t + source - 64;
  endfunction

  task automatic run_script(output longint first_edge);
    while (tap_script.size() > 0)
      @(posedge fab_clk);
    first_edge = tap_script_edge;
  endtask

  // Drive the listed taps to 1 for `length` cycles at offsets given in `at`.
  task automatic pulse(int indices[$], int at[$], int length, output longint first_edge);
    int span;
    bit [1023:0] entry;
    span = 1;
    foreach (at[n])
      if (at[n] + length > span)
        span = at[n] + length;
    tap_script_first = 1'b1;
    for (int c = 0; c < span; c++) begin
      entry = tap_rest;
      foreach (indices[n])
        if (c >= at[n] && c < at[n] + length)
          entry[indices[n]] = 1'b1;
      tap_script.push_back(entry);
    end
    run_script(first_edge);
  endtask

  // Check that flush_req was set exactly at register edges origin+first .. origin+first+count-1.
  task automatic check_flush(longint origin, int first, int count, string what);
    int seen;
    while (fab_edge < origin + first + count + 10)
      @(posedge fab_clk);
    seen = 0;
    foreach (flush_log[n]) begin
      if (flush_log[n] <= origin)
        continue;
      if (flush_log[n] >= origin + first && flush_log[n] < origin + first + count)
        seen++;
      else
        fail($sformatf("%s: flush_req at E%0d, expected E%0d to E%0d", what, flush_log[n] - origin, first, first + count - 1));
    end
    if (seen != count)
      fail($sformatf("%s: %0d cycles of flush_req from E%0d, expected %0d", what, seen, first, count));
    flush_log.delete();
  endtask

  // CAPTURE READ-OUT
  typedef struct packed {
    bit [63:0] cond;
    bit [31:0] link;
    bit [31:0] stamp;
  } entry_t;

  entry_t entries[$];
  bit     stamp_known;
  longint stamp_offset;
  longint stamp_epoch = -1;

  // Start a read-out and collect beats until cap_last. Returns the beat count.
  task automatic read_out(output int count, input int limit = 4000);
    int waited;
    beats.delete();
    entries.delete();
    top_write(CAP_CTRL, READ);
    waited = 0;
    while (waited < limit && (beats.size() == 0 || !beats[beats.size() - 1][64])) begin
      @(posedge fab_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("read-out gave %0d beats and no cap_last", beats.size()));
    count = beats.size();
    for (int n = 0; n + 1 < beats.size(); n += 2)
      entries.push_back({beats[n][63:0], beats[n + 1][63:32], beats[n + 1][31:0]});
    for (int n = 0; n < beats.size() - 1; n++)
      if (beats[n][64])
        fail($sformatf("cap_last on beat %0d of %0d", n, beats.size()));
    if (count % 2 != 0)
      fail($sformatf("read-out of %0d beats, not whole entries", count));
  endtask

  // Compare read-out entries with the model's history. Returns the number of
  // tile condition vectors that matched.
  function automatic int compare_entries(string what);
    int     best;
    int     best_hits;
    int     hits;
    int     tile_hits;
    bit     uniform;
    longint cycle;
    if (entries.size() == 0)
      return 0;
    for (int n = 1; n < entries.size(); n++)
      if (entries[n].stamp != entries[n - 1].stamp + 1) begin
        fail($sformatf("%s: entry %0d timestamp %0d follows %0d", what, n, entries[n].stamp, entries[n - 1].stamp));
        break;
      end

    // The timestamp origin is the synchronized end of fab_rst_n, a few edges
    // after the pin. It is found once per reset from a history whose entries
    // differ, since a uniform one fits any origin.
    uniform = 1'b1;
    foreach (entries[n])
      if (entries[n].cond != entries[0].cond || entries[n].link != entries[0].link)
        uniform = 1'b0;
    if (stamp_epoch != fab_reset_from.size())
      stamp_known = 1'b0;
    if (!stamp_known && uniform) begin
      stamp_offset = 2;
    end else if (!stamp_known) begin
      best = 0;
      best_hits = -1;
      for (int offset = -1; offset <= 5; offset++) begin
        hits = 0;
        foreach (entries[n]) begin
          cycle = longint'(entries[n].stamp) + offset;
          if (model.has_history(cycle) && model.hist_cond[cycle % HISTORY] == entries[n].cond && model.hist_link[cycle % HISTORY] == entries[n].link)
            hits++;
        end
        if (hits > best_hits) begin
          best_hits = hits;
          best = offset;
        end
      end
      stamp_offset = best;
      stamp_known = 1'b1;
      stamp_epoch = fab_reset_from.size();
      $display("timestamp offset %0d edges", stamp_offset);
    end

    tile_hits = 0;
    foreach (entries[n]) begin
      cycle = longint'(entries[n].stamp) + stamp_offset;
      if (!model.has_history(cycle)) begin
        fail($sformatf("%s: entry %0d timestamp %0d has no model cycle", what, n, entries[n].stamp));
        continue;
      end
      for (int t = 0; t < TILES; t++)
        if (model.hist_cond[cycle % HISTORY][8*t +: 8] == entries[n].cond[8*t +: 8])
          tile_hits++;
      if (model.hist_cond[cycle % HISTORY] != entries[n].cond || model.hist_link[cycle % HISTORY] != entries[n].link)
        fail($sformatf("%s: entry %0d (stamp %0d) cond %016h link %08h, model %016h %08h", what, n, entries[n].stamp,
                       entries[n].cond, entries[n].link, model.hist_cond[cycle % HISTORY], model.hist_link[cycle % HISTORY]));
    end
    return tile_hits;
  endfunction

  // SIGNATURES
  setting_t settings[$];            // tile writes held for the next load

  function automatic void set_tile(int t, int address, bit [7:0] data);
    settings.push_back('{t, address, data});
  endfunction

  // Load the held settings as the register map's signature load does:
  // recovery off in every tile, tiles up, tile registers, stale sticky bits
  // cleared, then the enables (bit 8t+c for condition c of tile t).
  task automatic load_signature(bit [63:0] enables);
    bit [7:0] value;

    for (int t = 0; t < TILES; t++)
      post_top(REC_ENABLE + t, 8'h00);
    if (!host.tiles_on) begin
      power_up();
    end else begin
      post_top(PWR_CTRL, 8'h01);
      poll_top(PWR_STATUS, 8'h03, 8'h01, 40, "signature load", value);
    end

    foreach (settings[n])
      post_tile(settings[n].tile, settings[n].address, settings[n].data);
    settings.delete();
    drain();

    for (int t = 0; t < TILES; t++)
      post_top(REC_STICKY + t, 8'hFF);
    for (int t = 0; t < TILES; t++)
      post_top(REC_ENABLE + t, enables[8*t +: 8]);
    drain();
  endtask

  // Route match input m of tile t from source `source` and make condition c
  // follow it through term j alone.
  function automatic void arm_condition(int t, int c, int j, int m, int source);
    set_tile(t, XSEL_BASE + m, 8'(source));
    set_tile(t, CARE_BASE + 16 * j + m / 8, 8'(1 << (m % 8)));
    set_tile(t, VALUE_BASE + 16 * j + m / 8, 8'(1 << (m % 8)));
    set_tile(t, ORPLANE_BASE + 4 * c + j / 8, 8'(1 << (j % 8)));
  endfunction

  // Every match input is cared by at least one term, every term by a few
  // inputs, and the four sequencers of a tile run in different modes.
  function automatic void load_random_signature(int t);
    bit [47:0] care[24];
    bit [47:0] value[24];
    bit [23:0] rows[8];
    int        j;

    for (int n = 0; n < 12; n++)
      set_tile(t, DELAY_BASE + $urandom_range(159), 8'($urandom_range(7)));
    for (int m = 0; m < INPUTS; m++)
      set_tile(t, XSEL_BASE + m, 8'($urandom_range(171)));
    for (int k = 0; k < 24; k++) begin
      care[k] = 0;
      value[k] = {$urandom, $urandom};
    end
    for (int m = 0; m < INPUTS; m++)
      care[m % model.pterms][m] = 1'b1;
    for (int k = 0; k < model.pterms; k++)
      while ($countones(care[k]) < 3)
        care[k][$urandom_range(47)] = 1'b1;
    for (int k = 0; k < model.pterms; k++)
      for (int b = 0; b < 6; b++)
        if (care[k][8*b +: 8] != 0) begin
          set_tile(t, CARE_BASE + 16 * k + b, care[k][8*b +: 8]);
          set_tile(t, VALUE_BASE + 16 * k + b, value[k][8*b +: 8]);
        end
    for (int k = 0; k < 8; k++)
      rows[k] = 0;
    for (j = 0; j < model.pterms; j++) begin
      rows[j % 8][j] = 1'b1;
      rows[$urandom_range(7)][j] = 1'b1;
    end
    for (int k = 0; k < 8; k++)
      for (int b = 0; b * 8 < model.pterms; b++)
        set_tile(t, ORPLANE_BASE + 4 * k + b, rows[k][8*b +: 8]);
    for (int q = 0; q < 4; q++) begin
      set_tile(t, SEQ_CTRL + 4 * q, 8'((t + q) % 4));
      set_tile(t, SEQ_WINDOW + 4 * q, 8'($urandom_range(1, 12)));
      set_tile(t, SEQ_RETRY + 4 * q, 8'($urandom_range(1, 12)));
    end
    for (int i = 0; i < 4; i++) begin
      set_tile(t, HSEL_BASE + 2 * (4 * t + i), 8'($urandom_range(127)));
      set_tile(t, HCTL_BASE + 2 * (4 * t + i), 8'($urandom_range(1, 7)));
    end
    for (int i = 0; i < 4; i++)
      set_tile(t, HCTL_BASE + 2 * ((4 * t + 4 * i + 6) % 32), 8'h04);
  endfunction

  // CAPTURE HELPERS
  task automatic capture_status(output bit [7:0] value);
    top_read(CAP_STATUS, value);
  endtask

  task automatic wait_capture_done(int limit);
    bit [7:0] value;
    poll_top(CAP_STATUS, 8'h04, 8'h04, limit, "capture done", value);
  endtask

  // TESTS
  // BACKGROUND TRAFFIC
  bit       traffic_on;
  bit       traffic_writes = 1'b1;
  bit [7:0] traffic_tiles = 8'hFF;    // tiles that traffic may write
  int       traffic_serial;

  task automatic traffic();
    int t;
    while (traffic_on) begin
      if (host.send_queue.size() < 8) begin
        t = $urandom_range(7);
        case ($urandom_range(6))
          0, 1: void'(host.post($urandom_range(15), $urandom, $urandom_range(1), 8'($urandom), EXPECT_AUTO, 8'($urandom_range(1, 255))));
          2: void'(host.post(0, $urandom_range(1) ? TOP_ID : REC_ENABLE + t, 1'b0, 8'd0));
          3: if (traffic_writes)
               post_top(CAP_POST, 8'(traffic_serial++));
          4: void'(host.post(t + 1, DELAY_BASE + $urandom_range(15), 1'b0, 8'd0));
          5: if (traffic_writes && traffic_tiles[t])
               post_tile(t, DELAY_BASE + $urandom_range(15), 8'($urandom_range(7)));
          default: void'(host.post(0, CAP_POST, 1'b0, 8'd0));
        endcase
        if ($urandom_range(3) == 0)
          host.post_idle($urandom_range(1, 3));
      end
      @(posedge ring_clk);
    end
  endtask

  // Read a top register that frames of unknown fate may have written, accept
  // the model's value or one of those writes, then take the read value.
  task automatic settle_top(int address);
    bit [7:0] value;
    bit       accepted;
    bit       allowed;
    access(0, address, 1'b0, 8'd0, accepted, value, EXPECT_ACCEPT, 1'b0);
    allowed = value == model.read_top(address);
    foreach (ambiguous_writes[n])
      if (ambiguous_writes[n][31:24] == 0 && ambiguous_writes[n][23:8] == 16'(address) && ambiguous_writes[n][7:0] == value)
        allowed = 1'b1;
    if (!allowed)
      fail($sformatf("top register %03h reads %02h after a reset, expected %02h or a write of unknown fate", address, value, model.read_top(address)));
    model.write_top(address, value);
  endtask

  task automatic settle_tile(int t, int address);
    bit [7:0] value;
    bit       accepted;
    bit       allowed;
    access(t + 1, address, 1'b0, 8'd0, accepted, value, EXPECT_ACCEPT, 1'b0);
    allowed = value == model.read_tile(t, address);
    foreach (ambiguous_writes[n])
      if (ambiguous_writes[n][31:24] == 8'(t + 1) && ambiguous_writes[n][23:8] == 16'(address) && ambiguous_writes[n][7:0] == value)
        allowed = 1'b1;
    if (!allowed)
      fail($sformatf("tile %0d register %03h reads %02h after a reset, expected %02h or a write of unknown fate", t, address, value, model.read_tile(t, address)));
    model.write_tile(t, address, value);
  endtask

  task automatic settle_top_registers();
    settle_top(PWR_CTRL);
    settle_top(CAP_POST);
    for (int t = 0; t < TILES; t++) begin
      settle_top(REC_ENABLE + t);
      settle_top(CAP_TRIG + t);
    end
    ambiguous_writes.delete();
  endtask

  // Drive hub lanes 0 to 7 of tile 0 westward from taps, so every entry's link bits differ.
  function automatic void drive_link_bits();
    for (int l = 0; l < 8; l++) begin
      set_tile(0, HSEL_BASE + 2 * l, 8'(40 + 9 * l));
      set_tile(0, HCTL_BASE + 2 * l, 8'h02);
    end
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int        count;
    int        hits;
    bit [7:0]  value;
    bit [63:0] enables;

    for (int t = 0; t < TILES; t++) begin
      load_random_signature(t);
      enables[8*t +: 8] = 8'(1 << $urandom_range(7));
    end
    load_signature(enables);
    for (int t = 0; t < TILES; t++) begin
      for (int n = 0; n < 3; n++)
        void'(host.post(t + 1, XSEL_BASE + $urandom_range(47), 1'b0, 8'd0));
      void'(host.post(t + 1, ORPLANE_BASE + 4 * $urandom_range(7), 1'b0, 8'd0));
      void'(host.post(t + 1, TILE_PTERMS, 1'b0, 8'd0));
    end
    drain();

    // Sign-off takes the power of this stretch: every term armed, random
    // taps and one capture entry a cycle, with no ring frame in flight.
    taps_random = 1'b1;
    wait_fab(200);
    top_write(CAP_CTRL, ARM);
    $display("FIGURE sustained_start_ns %0.3f", $realtime);
    wait_fab(2400);
    $display("FIGURE sustained_end_ns %0.3f", $realtime);
    top_write(CAP_CTRL, ABORT);
    taps_random = 1'b0;
    capture_status(value);
    if (!value[DONE] || !value[WRAPPED] || value[ARMED])
      fail($sformatf("CAP_STATUS %02h after a wrapped capture was stopped", value));

    ready_percent = 90;
    read_out(count);
    if (count != 512)
      fail($sformatf("wrapped history gave %0d beats, expected 512", count));
    hits = compare_entries("workload");
    $display("FIGURE snapshots_per_cycle %0.3f", entries.size() == 0 ? 0.0 : real'(hits) / real'(entries.size()));
  endtask

  // LATENCY
  task automatic test_latency();
    longint   origin;
    bit [7:0] value;

    note("local tap, tile 2 condition 0 from core tap 5");
    arm_condition(2, 0, 0, 0, 5);
    load_signature(64'h01 << 16);
    wait_fab(30);
    flush_log.delete();
    pulse('{tap_index(2, 5)}, '{0}, 1, origin);
    check_flush(origin, 7, 1, "local tap, delay 0");
    pulse('{tap_index(2, 5)}, '{0}, 3, origin);
    check_flush(origin, 7, 3, "match held three cycles");
    top_read(REC_STICKY + 2, value);
    if (value != 8'h01)
      fail($sformatf("REC_STICKY[2] %02h after a match, expected 01", value));
    pulse('{tap_index(2, 5)}, '{0}, 1, origin);
    check_flush(origin, 7, 1, "second match with the sticky bit set");
    pulse('{tap_index(2, 5), tap_index(2, 5)}, '{0, 2}, 1, origin);
    wait_fab(20);
    if (flush_log.size() != 2 || flush_log[0] != origin + 7 || flush_log[1] != origin + 9)
      fail($sformatf("two hits a cycle apart gave %0d flush cycles", flush_log.size()));
    flush_log.delete();

    note("compensation delays");
    post_tile(2, DELAY_BASE + 5, 8'd7);
    drain();
    wait_fab(40);
    pulse('{tap_index(2, 5)}, '{0}, 1, origin);
    check_flush(origin, 14, 1, "local tap, delay 7");
    post_tile(2, DELAY_BASE + 5, 8'd3);
    drain();
    wait_fab(40);
    pulse('{tap_index(2, 5)}, '{0}, 2, origin);
    check_flush(origin, 10, 2, "local tap, delay 3");

    note("far-end hub source: tile 7 drives lane 3 westward, tile 0 takes it");
    set_tile(7, HSEL_BASE + 6, 8'd9);
    set_tile(7, HCTL_BASE + 6, 8'h02);
    set_tile(0, HCTL_BASE + 6, 8'h04);
    arm_condition(0, 1, 1, 1, 128 + 3);
    load_signature(64'h02);
    wait_fab(40);
    pulse('{tap_index(7, 9)}, '{0}, 1, origin);
    check_flush(origin, 11, 1, "far-end hub source, s = 2");

    note("near hub source: tile 1 drives lane 4 westward, tile 0 takes it, s = 0");
    set_tile(1, HSEL_BASE + 8, 8'd70);
    set_tile(1, HCTL_BASE + 8, 8'h02);
    set_tile(0, HCTL_BASE + 8, 8'h04);
    arm_condition(0, 3, 3, 3, 128 + 4);
    load_signature(64'h08);
    wait_fab(40);
    pulse('{tap_index(1, 70)}, '{0}, 1, origin);
    check_flush(origin, 9, 1, "near hub source, s = 0");

    note("hub source through every compensation delay: tile 2 drives lane 13 westward, tile 1 takes it, s = 0");
    set_tile(2, HSEL_BASE + 26, 8'd33);
    set_tile(2, HCTL_BASE + 26, 8'h02);
    set_tile(1, HCTL_BASE + 26, 8'h04);
    arm_condition(1, 4, 4, 4, 128 + 13);
    load_signature(64'h10 << 8);
    for (int k = 0; k < 8; k++) begin
      post_tile(1, DELAY_BASE + 128 + 13, 8'(k));
      drain();
      wait_fab(40);
      pulse('{tap_index(2, 33)}, '{0}, 1, origin);
      check_flush(origin, 9 + k, 1, $sformatf("hub source, delay %0d", k));
    end

    note("tile 0 match input 30 takes each uncore tap in turn");
    arm_condition(0, 5, 5, 30, 64);
    load_signature(64'h20);
    for (int i = 0; i < 64; i++) begin
      if (i > 0)
        post_tile(0, XSEL_BASE + 30, 8'(64 + i));
      drain();
      wait_fab(10);
      pulse('{tap_index(0, 64 + i)}, '{0}, 1, origin);
      check_flush(origin, 7, 1, $sformatf("input 30 from uncore tap %0d", i));
    end

    note("alignment: local core tap 20 with delay 2 + s = 4 against the far-end lane");
    set_tile(0, XSEL_BASE + 2, 8'd20);
    set_tile(0, DELAY_BASE + 20, 8'd4);
    set_tile(0, CARE_BASE + 16 * 2, 8'h06);
    set_tile(0, VALUE_BASE + 16 * 2, 8'h06);
    set_tile(0, ORPLANE_BASE + 4 * 2, 8'h04);
    load_signature(64'h04);
    wait_fab(40);
    pulse('{tap_index(7, 9), tap_index(0, 20)}, '{0, 0}, 1, origin);
    check_flush(origin, 11, 1, "local delay 4 aligned with s = 2");
    pulse('{tap_index(7, 9), tap_index(0, 20)}, '{0, 1}, 1, origin);
    check_flush(origin, 11, 0, "local tap one cycle late");
    pulse('{tap_index(7, 9), tap_index(0, 20)}, '{1, 0}, 1, origin);
    check_flush(origin, 11, 0, "local tap one cycle early");

    note("a set beats a clear in the same cycle");
    set_tile(2, DELAY_BASE + 5, 8'd0);
    load_signature(64'h01 << 16);
    tap_rest[tap_index(2, 5)] = 1'b1;
    wait_fab(40);
    top_write(REC_STICKY + 2, 8'h01);
    top_read(REC_STICKY + 2, value);
    if (value != 8'h01)
      fail($sformatf("REC_STICKY[2] %02h after a clear against a held match, expected 01", value));
    tap_rest[tap_index(2, 5)] = 1'b0;
    wait_fab(40);
    top_write(REC_STICKY + 2, 8'h01);
    top_read(REC_STICKY + 2, value);
    if (value != 8'h00)
      fail($sformatf("REC_STICKY[2] %02h after a clear with no match, expected 00", value));

    note("a disabled condition neither flushes nor sets a sticky bit");
    top_write(REC_ENABLE + 2, 8'h00);
    wait_fab(20);
    flush_log.delete();
    pulse('{tap_index(2, 5)}, '{0}, 4, origin);
    check_flush(origin, 7, 0, "disabled condition");
    top_read(REC_STICKY + 2, value);
    if (value != 8'h00)
      fail($sformatf("REC_STICKY[2] %02h after a disabled match, expected 00", value));
  endtask

  // HUB LINKS
  task automatic test_hub();
    int       stages[8][8];
    longint   origin;
    bit [7:0] rows;

    stages = '{'{0, 0, 0, 1, 1, 1, 2, 2},
               '{0, 0, 0, 1, 1, 1, 2, 2},
               '{0, 0, 0, 1, 1, 1, 2, 2},
               '{1, 1, 1, 0, 0, 0, 1, 1},
               '{1, 1, 1, 0, 0, 0, 1, 1},
               '{1, 1, 1, 0, 0, 0, 1, 1},
               '{2, 2, 2, 1, 1, 1, 0, 0},
               '{2, 2, 2, 1, 1, 1, 0, 0}};

    note("lane t carries core tap t + 10 of tile t both ways; every tile takes the other lanes");
    for (int t = 0; t < TILES; t++) begin
      set_tile(t, HSEL_BASE + 2 * t, 8'(t + 10));
      for (int l = 0; l < TILES; l++)
        if (l == t)
          set_tile(t, HCTL_BASE + 2 * l, 8'h03);
        else if (l > t)
          set_tile(t, HCTL_BASE + 2 * l, 8'h04);
      rows = 8'hFF & ~(8'd1 << t);
      for (int a = 0; a < TILES; a++)
        if (a != t) begin
          set_tile(t, XSEL_BASE + a, 8'(128 + a));
          set_tile(t, CARE_BASE + 16 * a, 8'(1 << a));
          set_tile(t, VALUE_BASE + 16 * a, 8'(1 << a));
        end
      set_tile(t, ORPLANE_BASE, rows);
    end
    load_signature(64'h01);

    for (int b = 0; b < TILES; b++) begin
      if (b > 0) begin
        post_top(REC_ENABLE + b - 1, 8'h00);
        post_top(REC_ENABLE + b, 8'h01);
        drain();
      end
      wait_fab(30);
      flush_log.delete();
      for (int a = 0; a < TILES; a++)
        if (a != b) begin
          pulse('{tap_index(a, a + 10)}, '{0}, 1, origin);
          check_flush(origin, 9 + stages[a][b], 1, $sformatf("lane %0d from tile %0d to tile %0d", a, a, b));
        end
    end

    note("two drivers on one lane: the tile nearer the destination wins");
    set_tile(1, HSEL_BASE + 16, 8'd30);
    set_tile(1, HCTL_BASE + 16, 8'h01);
    set_tile(2, HSEL_BASE + 16, 8'd31);
    set_tile(2, HCTL_BASE + 16, 8'h01);
    set_tile(6, HSEL_BASE + 18, 8'd32);
    set_tile(6, HCTL_BASE + 18, 8'h02);
    set_tile(5, HSEL_BASE + 18, 8'd33);
    set_tile(5, HCTL_BASE + 18, 8'h02);
    set_tile(3, HCTL_BASE + 18, 8'h04);
    set_tile(5, XSEL_BASE + 8, 8'(128 + 8));
    set_tile(5, CARE_BASE + 16 * 8 + 1, 8'h01);
    set_tile(5, VALUE_BASE + 16 * 8 + 1, 8'h01);
    set_tile(5, ORPLANE_BASE + 4 + 1, 8'h01);
    set_tile(3, XSEL_BASE + 9, 8'(128 + 9));
    set_tile(3, CARE_BASE + 16 * 9 + 1, 8'h02);
    set_tile(3, VALUE_BASE + 16 * 9 + 1, 8'h02);
    set_tile(3, ORPLANE_BASE + 4 + 1, 8'h02);
    load_signature((64'h02 << 40) | (64'h02 << 24));
    wait_fab(40);
    flush_log.delete();
    pulse('{tap_index(1, 30)}, '{0}, 1, origin);
    check_flush(origin, 10, 0, "eastbound lane 8 from tile 1, overridden by tile 2");
    pulse('{tap_index(2, 31)}, '{0}, 1, origin);
    check_flush(origin, 10, 1, "eastbound lane 8 from tile 2 to tile 5");
    pulse('{tap_index(6, 32)}, '{0}, 1, origin);
    check_flush(origin, 9, 0, "westbound lane 9 from tile 6, overridden by tile 5");
    pulse('{tap_index(5, 33)}, '{0}, 1, origin);
    check_flush(origin, 9, 1, "westbound lane 9 from tile 5 to tile 3");

    note("random traffic on every lane, checked against the model");
    taps_random = 1'b1;
    wait_fab(600);
    taps_random = 1'b0;
  endtask

  // RING
  task automatic test_ring();
    bit       accepted;
    bit [7:0] value;
    int       address;
    int       unused_top[$];
    int       unused_tile[$];

    note("top registers");
    for (int t = 0; t < TILES; t++) begin
      post_top(REC_ENABLE + t, 8'($urandom));
      post_top(CAP_TRIG + t, 8'($urandom));
    end
    post_top(CAP_POST, 8'($urandom));
    post_top(TOP_ID, 8'h00);
    post_top(TOP_PTERMS, 8'h00);
    post_top(CAP_WPTR, 8'h55);
    for (int t = 0; t < TILES; t++) begin
      void'(host.post(0, REC_ENABLE + t, 1'b0, 8'd0));
      void'(host.post(0, CAP_TRIG + t, 1'b0, 8'd0));
    end
    void'(host.post(0, CAP_POST, 1'b0, 8'd0));
    void'(host.post(0, TOP_ID, 1'b0, 8'd0));
    void'(host.post(0, TOP_PTERMS, 1'b0, 8'd0));
    unused_top = '{'h002, 'h00F, 'h012, 'h01F, 'h030, 'h044, 'h047, 'h052, 'h0FF, 'h100, 'h1010, 'h8020, 'hFFFF};
    foreach (unused_top[n]) begin
      post_top(unused_top[n], 8'hFF);
      void'(host.post(0, unused_top[n], 1'b0, 8'd0));
    end
    drain();
    top_read(CAP_WPTR, value);
    if (value != 0)
      fail($sformatf("CAP_WPTR %02h before any capture", value));
    top_read(PWR_STATUS, value);
    if (value != 0)
      fail($sformatf("PWR_STATUS %02h with the tiles off", value));
    for (int t = 0; t < TILES; t++) begin
      top_read(REC_STICKY + t, value);
      if (value != 0)
        fail($sformatf("REC_STICKY[%0d] %02h with no match", t, value));
    end

    note("tiles off, units 9 to 15");
    for (int t = 0; t < TILES; t++) begin
      post_tile(t, DELAY_BASE + t, 8'd5);
      void'(host.post(t + 1, TILE_PTERMS, 1'b0, 8'd0));
    end
    for (int u = 9; u < 16; u++) begin
      void'(host.post(u, REC_ENABLE, 1'b1, 8'h3C));
      void'(host.post(u, TOP_ID, 1'b0, 8'h77));
    end
    void'(host.post(0, REC_ENABLE, 1'b0, 8'd0));

    note("frames for other nodes among the fabric's, with and without gaps");
    for (int n = 0; n < 60; n++) begin
      case ($urandom_range(3))
        0: void'(host.post($urandom_range(15), $urandom, $urandom_range(1), 8'($urandom), EXPECT_AUTO, 8'($urandom_range(1, 255))));
        1: void'(host.post(0, $urandom_range(1) ? TOP_ID : CAP_TRIG + $urandom_range(7), 1'b0, 8'($urandom)));
        2: void'(host.post($urandom_range(15), $urandom, $urandom_range(1), 8'($urandom), EXPECT_AUTO, 8'hFF));
        default: host.post_idle($urandom_range(1, 4));
      endcase
    end

    note("frames cut short are passed and never executed");
    for (int length = 1; length < 5; length++)
      void'(host.post(0, REC_ENABLE + 1, 1'b1, 8'hA5, EXPECT_AUTO, 8'd0, length));
    void'(host.post(3, 'h0123, 1'b1, 8'h11, EXPECT_AUTO, 8'd6, 3));
    void'(host.post(0, REC_ENABLE + 1, 1'b0, 8'd0));
    drain();

    note("every tile, every register kind");
    power_up();
    access(0, TOP_PTERMS, 1'b0, 8'd0, accepted, value, EXPECT_ACCEPT, 1'b0);
    if (value != model.pterms)
      fail($sformatf("PTERMS of the top reads %0d, TILE_PTERMS of tile 0 reads %0d", value, model.pterms));
    unused_tile = '{'h0D0, 'h0FF, 'h106, 'h107, 'h10E, 'h10F, 'h100 + 16 * model.pterms, 'h108 + 16 * model.pterms,
                    'h27F, 'h303, 'h31F, 'h323, 'h32F, 'h330, 'h380, 'h3F2, 'h3FF, 'h400, 'h1000, 'h8340};
    for (int t = 0; t < TILES; t++) begin
      int written[$];
      written.delete();
      for (int n = 0; n < 4; n++) begin
        written.push_back(DELAY_BASE + $urandom_range(159));
        written.push_back(XSEL_BASE + $urandom_range(47));
        written.push_back(CARE_BASE + 16 * $urandom_range(model.pterms - 1) + $urandom_range(5));
        written.push_back(VALUE_BASE + 16 * $urandom_range(model.pterms - 1) + $urandom_range(5));
        written.push_back(ORPLANE_BASE + 4 * $urandom_range(7) + $urandom_range(2));
        written.push_back(SEQ_CTRL + 4 * $urandom_range(3) + $urandom_range(2));
        written.push_back(HSEL_BASE + 2 * $urandom_range(31) + $urandom_range(1));
      end
      written.push_back(CARE_BASE + 16 * (model.pterms - 1) + 5);
      written.push_back(VALUE_BASE + 16 * (model.pterms - 1) + 5);
      written.push_back(DELAY_BASE + 159);
      written.push_back(XSEL_BASE + 47);
      foreach (written[n]) begin
        post_tile(t, written[n], 8'($urandom));
        if ($urandom_range(3) == 0)
          void'(host.post(t + 1, written[n], 1'b0, 8'd0));
      end
      foreach (written[n])
        void'(host.post(t + 1, written[n], 1'b0, 8'd0));
      for (int n = 0; n < 3; n++) begin
        address = unused_tile[$urandom_range(unused_tile.size() - 1)];
        post_tile(t, address, 8'hFF);
        void'(host.post(t + 1, address, 1'b0, 8'd0));
      end
      void'(host.post(t + 1, TILE_PTERMS, 1'b0, 8'd0));
      post_tile(t, TILE_PTERMS, 8'h00);
      void'(host.post(t + 1, TILE_PTERMS, 1'b0, 8'd0));
      void'(host.post($urandom_range(15), $urandom, 1'b1, 8'($urandom), EXPECT_AUTO, 8'd1));
    end
    foreach (unused_tile[n])
      void'(host.post(4, unused_tile[n], 1'b0, 8'd0));
    void'(host.post(9, DELAY_BASE, 1'b0, 8'd0));
    void'(host.post(12, DELAY_BASE, 1'b1, 8'd3));
    drain();

    note("condition register read-back: tile 6 condition 4 from a held tap");
    for (int k = 0; k < 8; k++)
      for (int b = 0; b < 3; b++)
        post_tile(6, ORPLANE_BASE + 4 * k + b, 8'h00);
    for (int b = 0; b < 6; b++)
      post_tile(6, CARE_BASE + b, 8'(b == 0));
    post_tile(6, XSEL_BASE + 0, 8'd100);
    post_tile(6, DELAY_BASE + 100, 8'd0);
    post_tile(6, VALUE_BASE, 8'h01);
    post_tile(6, SEQ_CTRL + 8, 8'h00);
    post_tile(6, ORPLANE_BASE + 4 * 4, 8'h01);
    drain();
    wait_fab(30);
    tile_read(6, TILE_COND, value);
    if (value != 8'h00)
      fail($sformatf("TILE_COND of tile 6 %02h with the tap low", value));
    tap_rest[tap_index(6, 100)] = 1'b1;
    wait_fab(30);
    tile_read(6, TILE_COND, value);
    if (value != 8'h10)
      fail($sformatf("TILE_COND of tile 6 %02h with the tap high, expected 10", value));
    tap_rest[tap_index(6, 100)] = 1'b0;
  endtask

  // REGISTERS
  function automatic void tile_addresses(output int addresses[$]);
    addresses.delete();
    for (int i = 0; i < SOURCES; i++)
      addresses.push_back(DELAY_BASE + i);
    for (int m = 0; m < INPUTS; m++)
      addresses.push_back(XSEL_BASE + m);
    for (int j = 0; j < model.pterms; j++)
      for (int b = 0; b < 6; b++) begin
        addresses.push_back(CARE_BASE + 16 * j + b);
        addresses.push_back(VALUE_BASE + 16 * j + b);
      end
    for (int k = 0; k < 8; k++)
      for (int b = 0; b < 3; b++)
        addresses.push_back(ORPLANE_BASE + 4 * k + b);
    for (int q = 0; q < 4; q++)
      for (int b = 0; b < 3; b++)
        addresses.push_back(SEQ_CTRL + 4 * q + b);
    for (int l = 0; l < LANES; l++) begin
      addresses.push_back(HSEL_BASE + 2 * l);
      addresses.push_back(HCTL_BASE + 2 * l);
    end
  endfunction

  // Every register of every tile written with its own value, then read back,
  // so that a stuck bit or a load enable that hits a neighbour shows.
  task automatic test_registers();
    int addresses[$];
    int inverted[$];
    power_up();
    tile_addresses(addresses);
    note($sformatf("%0d registers in each tile", addresses.size()));
    for (int t = 0; t < TILES; t++)
      foreach (addresses[n])
        post_tile(t, addresses[n], 8'($urandom));
    for (int t = 0; t < TILES; t++) begin
      post_top(REC_ENABLE + t, 8'($urandom));
      post_top(CAP_TRIG + t, 8'($urandom));
    end
    post_top(CAP_POST, 8'($urandom));
    for (int t = 0; t < TILES; t++)
      foreach (addresses[n])
        void'(host.post(t + 1, addresses[n], 1'b0, 8'd0));
    for (int t = 0; t < TILES; t++) begin
      void'(host.post(0, REC_ENABLE + t, 1'b0, 8'd0));
      void'(host.post(0, CAP_TRIG + t, 1'b0, 8'd0));
    end
    void'(host.post(0, CAP_POST, 1'b0, 8'd0));
    drain();

    // The data path sweep drives the delay and select bits both ways, so only
    // the other registers are inverted. The second pass runs from the last
    // address down, so a register whose bank gets an even number of writes
    // after it in one pass gets an odd number in the other.
    note("terms, OR plane, sequencers, hub lanes and top registers again with every bit inverted, last address first");
    inverted.delete();
    foreach (addresses[n])
      if (addresses[n] >= CARE_BASE)
        inverted.push_front(addresses[n]);
    for (int t = 0; t < TILES; t++)
      foreach (inverted[n])
        post_tile(t, inverted[n], ~model.read_tile(t, inverted[n]));
    for (int t = 0; t < TILES; t++) begin
      post_top(REC_ENABLE + t, ~model.read_top(REC_ENABLE + t));
      post_top(CAP_TRIG + t, ~model.read_top(CAP_TRIG + t));
    end
    post_top(CAP_POST, ~model.read_top(CAP_POST));
    for (int t = 0; t < TILES; t++)
      foreach (inverted[n])
        void'(host.post(t + 1, inverted[n], 1'b0, 8'd0));
    for (int t = 0; t < TILES; t++) begin
      void'(host.post(0, REC_ENABLE + t, 1'b0, 8'd0));
      void'(host.post(0, CAP_TRIG + t, 1'b0, 8'd0));
    end
    void'(host.post(0, CAP_POST, 1'b0, 8'd0));
    drain();
  endtask

  // CAPTURE
  task automatic test_capture();
    int       count;
    int       trigger_at;
    bit [7:0] value;
    bit [7:0] pointer;
    longint   origin;

    note("nothing written yet");
    beats.delete();
    top_write(CAP_CTRL, READ);
    wait_fab(150);
    if (beats.size() != 0)
      fail($sformatf("read-out with no history gave %0d beats", beats.size()));
    capture_status(value);
    if (value[READING] || value[ARMED])
      fail($sformatf("CAP_STATUS %02h after an empty read-out", value));

    note("tiles off: every tile output clamped to 0");
    taps_random = 1'b1;
    top_write(CAP_CTRL, ARM);
    wait_fab(20);
    top_write(CAP_CTRL, ABORT);
    taps_random = 1'b0;
    read_out(count);
    void'(compare_entries("capture with the tiles off"));
    foreach (entries[n])
      if (entries[n].cond != 0 || entries[n].link != 0) begin
        fail($sformatf("entry %0d cond %016h link %08h with the tiles off", n, entries[n].cond, entries[n].link));
        break;
      end

    arm_condition(0, 0, 0, 0, 3);
    drive_link_bits();
    load_random_signature(4);
    load_signature(64'h0);
    post_top(CAP_TRIG + 0, 8'h01);
    post_top(CAP_POST, 8'd20);
    drain();
    random_mask = '1;
    random_mask[tap_index(0, 3)] = 1'b0;
    taps_random = 1'b1;
    wait_fab(100);

    note("wrapped history, trigger and post count");
    top_write(CAP_CTRL, ARM);
    capture_status(value);
    if (value[2:0] != 3'b001)
      fail($sformatf("CAP_STATUS %02h while armed", value));
    wait_fab(420);
    pulse('{tap_index(0, 3)}, '{0}, 1, origin);
    wait_fab(60);
    taps_random = 1'b0;
    capture_status(value);
    if (value[ARMED] || !value[TRIGGERED] || !value[DONE] || !value[WRAPPED])
      fail($sformatf("CAP_STATUS %02h after a wrapped, triggered capture", value));
    ready_percent = 60;
    read_out(count);
    if (count != 512)
      fail($sformatf("wrapped history gave %0d beats", count));
    void'(compare_entries("wrapped capture"));
    trigger_at = -1;
    foreach (entries[n])
      if (entries[n].cond[0] && trigger_at < 0)
        trigger_at = n;
    if (trigger_at != entries.size() - 21)
      fail($sformatf("trigger entry at %0d of %0d, expected 20 entries after it", trigger_at, entries.size()));

    note("the same history again");
    ready_percent = 100;
    read_out(count);
    void'(compare_entries("second read-out"));

    note("short history, post count 0");
    top_write(CAP_POST, 8'd0);
    taps_random = 1'b1;
    top_write(CAP_CTRL, ARM);
    wait_fab(50);
    pulse('{tap_index(0, 3)}, '{0}, 1, origin);
    wait_fab(30);
    taps_random = 1'b0;
    capture_status(value);
    if (value[ARMED] || !value[TRIGGERED] || !value[DONE] || value[WRAPPED])
      fail($sformatf("CAP_STATUS %02h after a short triggered capture", value));
    top_read(CAP_WPTR, pointer);
    ready_percent = 50;
    read_out(count);
    if (count != 2 * pointer)
      fail($sformatf("read-out of %0d beats with CAP_WPTR %0d", count, pointer));
    void'(compare_entries("short capture"));
    if (entries.size() > 0 && !entries[entries.size() - 1].cond[0])
      fail("the trigger entry is not the last with a post count of 0");
    for (int n = 0; n + 1 < entries.size(); n++)
      if (entries[n].cond[0])
        fail($sformatf("entry %0d holds the trigger condition before the trigger", n));

    note("trigger from tile 5 condition 6, post count 4");
    arm_condition(5, 6, 0, 0, 3);
    load_signature(64'h0);
    post_top(CAP_TRIG + 0, 8'h00);
    post_top(CAP_TRIG + 5, 8'h40);
    post_top(CAP_POST, 8'd4);
    drain();
    random_mask[tap_index(5, 3)] = 1'b0;
    taps_random = 1'b1;
    top_write(CAP_CTRL, ARM);
    wait_fab(40);
    pulse('{tap_index(5, 3)}, '{0}, 1, origin);
    wait_fab(30);
    taps_random = 1'b0;
    capture_status(value);
    if (value[ARMED] || !value[TRIGGERED] || !value[DONE])
      fail($sformatf("CAP_STATUS %02h after a trigger from tile 5", value));
    read_out(count);
    void'(compare_entries("capture triggered by tile 5"));
    if (entries.size() < 5 || !entries[entries.size() - 5].cond[46])
      fail("the trigger entry from tile 5 is not followed by exactly 4 entries");

    note("capture stopped by an abort, no trigger");
    post_top(CAP_TRIG + 5, 8'h00);
    drain();
    taps_random = 1'b1;
    top_write(CAP_CTRL, ARM);
    wait_fab(20);
    top_write(CAP_CTRL, ABORT);
    taps_random = 1'b0;
    capture_status(value);
    if (value[ARMED] || value[TRIGGERED] || !value[DONE])
      fail($sformatf("CAP_STATUS %02h after an aborted capture", value));
    top_read(CAP_WPTR, pointer);
    ready_percent = 70;
    read_out(count);
    if (count != 2 * pointer)
      fail($sformatf("read-out of %0d beats with CAP_WPTR %0d", count, pointer));
    void'(compare_entries("aborted capture"));
  endtask

  // BIST
  // With +sram_stuck both SRAM models hold one cell at 1, which March C- must
  // report in both fail bits.
  task automatic run_bist(string what);
    bit [7:0] value;
    bit [1:0] fails;
    fails = $test$plusargs("sram_stuck") ? 2'b11 : 2'b00;
    top_write(BIST_CTRL, 8'h01);
    top_read(BIST_STATUS, value);
    if (value[3:0] != 4'b0001)
      fail($sformatf("%s: BIST_STATUS %02h just after START", what, value));
    poll_top(BIST_STATUS, 8'h03, 8'h02, 200, what, value);
    if (value[3:2] != fails)
      fail($sformatf("%s: BIST_STATUS %02h, expected fail bits %02b", what, value, fails));
  endtask

  task automatic test_bist();
    int       count;
    bit [7:0] value;

    run_bist("first BIST");
    run_bist("second BIST");

    note("BIST leaves the history empty");
    top_write(CAP_CTRL, ARM);
    wait_fab(20);
    top_write(CAP_CTRL, ABORT);
    top_read(CAP_WPTR, value);
    if (value == 0)
      fail("capture wrote no entry");
    run_bist("BIST after a capture");
    top_read(CAP_WPTR, value);
    if (value != 0)
      fail($sformatf("CAP_WPTR %02h after BIST", value));
    capture_status(value);
    if (value[WRAPPED])
      fail($sformatf("CAP_STATUS %02h after BIST", value));
    beats.delete();
    top_write(CAP_CTRL, READ);
    wait_fab(150);
    if (beats.size() != 0)
      fail($sformatf("read-out after BIST gave %0d beats", beats.size()));

    note("capture after BIST reads back the fresh entries");
    drive_link_bits();
    load_signature(64'h0);
    taps_random = 1'b1;
    wait_fab(50);
    top_write(CAP_CTRL, ARM);
    wait_fab(20);
    top_write(CAP_CTRL, ABORT);
    taps_random = 1'b0;
    top_read(CAP_WPTR, value);
    read_out(count);
    if (count != 2 * value)
      fail($sformatf("read-out of %0d beats with CAP_WPTR %0d", count, value));
    void'(compare_entries("capture after BIST"));
  endtask

  // POWER
  // Power sequencer steps in fab_clk cycles. The sequencer acts on a change of
  // trig_pwr_good two edges after the synchronizer first samples it.
  localparam int GOOD_EDGES        = 2;
  localparam int TILE_RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES     = 4;
  localparam int QUIESCE_CYCLES    = 33;   // on a quiet ring, 32 if the quiesce was already on
  localparam int JOIN_CYCLES       = 9;
  localparam int RESET_DOWN_CYCLES = 12;
  localparam int CLOCK_DOWN_CYCLES = 9;

  task automatic power_readback();
    for (int t = 0; t < TILES; t++)
      for (int i = 0; i < 16; i++)
        void'(host.post(t + 1, DELAY_BASE + i, 1'b0, 8'd0));
    void'(host.post(0, CAP_POST, 1'b0, 8'd0));
    drain();
  endtask

  task automatic test_power();
    int       fault_steps[$];
    bit [7:0] value;
    bit       accepted;
    longint   fall;
    longint   last_flush;
    longint   fault_edge;
    int       req_rises;
    int       expected;
    int       join_start;

    note("power-up and power-down under back-to-back frames");
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait_ring(80);
    power_up();
    wait_ring(150);
    power_down();
    wait_ring(80);
    power_up();
    wait_ring(100);
    traffic_on = 1'b0;
    drain();
    power_readback();
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait_ring(40);
    power_down();
    wait_ring(60);
    traffic_on = 1'b0;
    drain();
    power_readback();

    note("stale good: the regulator keeps good high after the request falls");
    power_up();
    regulator_stale = 1'b1;
    power_down();
    top_read(PWR_STATUS, value);
    if (value[4:0] != 5'b00100)
      fail($sformatf("PWR_STATUS %02h with good still high and no request", value));
    host.either = 1'b1;
    access(0, PWR_CTRL, 1'b1, 8'h01, accepted, value, EXPECT_ACCEPT);
    req_rises = 0;
    for (int n = 0; n < 300; n++) begin
      @(posedge fab_clk);
      if (trig_pwr_req)
        req_rises++;
    end
    if (req_rises != 0)
      fail($sformatf("trig_pwr_req high for %0d cycles while good was still high from before", req_rises));
    poll_top(PWR_STATUS, 8'h0B, 8'h02, 4, "stale good", value);
    regulator_stale = 1'b0;
    poll_top(PWR_STATUS, 8'h03, 8'h01, 40, "power-up after stale good", value);
    drain();
    host.tiles_on = 1'b1;
    model.power_up();
    host.either = 1'b0;

    note("good falls while the tiles are up");
    set_tile(0, ORPLANE_BASE, 8'h01);
    load_signature(64'h01);
    wait_fab(40);
    if (flush_req !== 1'b1)
      fail("flush_req low with an always-true condition enabled");
    flush_check = 1'b0;
    host.either = 1'b1;
    host.tiles_on = 1'b0;
    good_fall_edge = -1;
    req_fall_edge = -1;
    regulator_drop = 1'b1;
    while (good_fall_edge < 0)
      @(posedge fab_clk);
    fall = good_fall_edge;
    flush_log.delete();
    wait_fab(30);
    last_flush = -1;
    foreach (flush_log[n])
      last_flush = flush_log[n];
    if (last_flush != fall + GOOD_EDGES + 3)
      fail($sformatf("last flush_req %0d cycles after trig_pwr_good fell, expected %0d", last_flush - fall, GOOD_EDGES + 3));
    poll_top(PWR_STATUS, 8'h1B, 8'h10, 40, "power fault", value);
    expected = GOOD_EDGES + QUIESCE_CYCLES + RESET_DOWN_CYCLES + CLOCK_DOWN_CYCLES;
    if (req_fall_edge - fall != expected)
      fail($sformatf("trig_pwr_req fell %0d cycles after a fault with the tiles up, expected %0d", req_fall_edge - fall, expected));
    drain();
    model.power_down();
    model.pwr_ctrl = 1'b0;
    host.either = 1'b0;
    wait_fab(8);
    flush_check = 1'b1;
    top_read(PWR_CTRL, value);
    regulator_drop = 1'b0;
    wait_ring(20);
    top_write(PWR_STATUS, 8'h10);
    top_read(PWR_STATUS, value);
    if (value[4])
      fail($sformatf("PWR_STATUS %02h after FAULT was cleared", value));
    power_up();
    void'(host.post(1, ORPLANE_BASE, 1'b0, 8'd0));
    drain();
    wait_fab(20);
    if (flush_req !== 1'b0)
      fail("flush_req set after a power-up that should have reset the tiles");

    // The clamps close and tile reset is asserted in one step, so the last
    // flush of an always-true condition in tile 7 times the reset and clock
    // stop waits that end with the request.
    note("power-down with tile 7 flushing every cycle");
    set_tile(7, ORPLANE_BASE, 8'h01);
    load_signature(64'h01 << 56);
    wait_fab(40);
    if (flush_req !== 1'b1)
      fail("flush_req low with an always-true condition in tile 7");
    regulator_delay = 80;
    flush_log.delete();
    req_fall_edge = -1;
    power_down();
    last_flush = flush_log.size() > 0 ? flush_log[flush_log.size() - 1] : -1;
    expected = RESET_DOWN_CYCLES + CLOCK_DOWN_CYCLES - (7 + 1) - 2;   // tile 7's clamp, then two transport stages
    if (req_fall_edge - last_flush != expected)
      fail($sformatf("trig_pwr_req fell %0d cycles after the last flush from tile 7, expected %0d", req_fall_edge - last_flush, expected));

    note("PWR_CTRL written during a transition");
    host.either = 1'b1;
    access(0, PWR_CTRL, 1'b1, 8'h01, accepted, value, EXPECT_ACCEPT);
    access(0, PWR_CTRL, 1'b1, 8'h00, accepted, value, EXPECT_EITHER);
    if (accepted) begin
      poll_top(PWR_STATUS, 8'h0B, 8'h00, 60, "ON cleared during power-up", value);
    end else begin
      poll_top(PWR_STATUS, 8'h03, 8'h01, 60, "power-up with a late write", value);
      top_write(PWR_CTRL, 8'h00);
      poll_top(PWR_STATUS, 8'h0B, 8'h00, 60, "power-down", value);
    end
    drain();
    model.power_down();
    host.either = 1'b0;
    void'(host.post(3, DELAY_BASE, 1'b0, 8'd0));
    drain();

    // No frame may enter the internal ring from here to the fall of the
    // request, since one would stretch the quiesce waits.
    note("ON cleared before good rises: the power-up runs to its end, then the power-down");
    while (trig_pwr_good !== 1'b0)
      @(posedge fab_clk);
    host.either = 1'b1;
    good_rise_edge = -1;
    req_fall_edge = -1;
    access(0, PWR_CTRL, 1'b1, 8'h01, accepted, value, EXPECT_ACCEPT);
    while (trig_pwr_req !== 1'b1)
      @(posedge fab_clk);
    access(0, PWR_CTRL, 1'b1, 8'h00, accepted, value, EXPECT_ACCEPT);
    if (good_rise_edge >= 0)
      fail("trig_pwr_good rose before ON was cleared");
    while (req_fall_edge < 0)
      @(posedge fab_clk);
    expected = GOOD_EDGES + TILE_RESET_CYCLES + SETTLE_CYCLES + QUIESCE_CYCLES + JOIN_CYCLES + 1
               + QUIESCE_CYCLES + RESET_DOWN_CYCLES + CLOCK_DOWN_CYCLES;
    if (req_fall_edge - good_rise_edge != expected)
      fail($sformatf("trig_pwr_req fell %0d cycles after trig_pwr_good rose, expected %0d", req_fall_edge - good_rise_edge, expected));
    poll_top(PWR_STATUS, 8'h0B, 8'h00, 4, "power-down after a power-up with ON cleared", value);
    drain();
    model.power_down();
    host.either = 1'b0;
    regulator_delay = 6;

    // Good is cut at a chosen fab_clk edge, so the sequencer sees the fall a
    // known number of cycles into the power-up. The wait until the request
    // falls shows the step it hit, because a fall before the clamps open goes
    // straight to tile reset and a later one quiesces first.
    note("good falls at each step of a power-up");
    join_start = TILE_RESET_CYCLES + SETTLE_CYCLES + QUIESCE_CYCLES;
    fault_steps = '{2, 16, 17, 20, 21, join_start, join_start + 1, join_start + JOIN_CYCLES, join_start + JOIN_CYCLES + 1, 70};
    foreach (fault_steps[n]) begin
      host.either = 1'b1;
      flush_check = 1'b0;
      good_rise_edge = -1;
      good_fall_edge = -1;
      req_fall_edge = -1;
      void'(host.post(0, PWR_CTRL, 1'b1, 8'h01, EXPECT_ACCEPT));
      while (good_rise_edge < 0 || fab_edge < good_rise_edge + fault_steps[n] - 2)
        @(negedge fab_clk);
      @(posedge fab_clk);
      good_cut <= 1'b1;
      regulator_drop = 1'b1;
      poll_top(PWR_STATUS, 8'h1B, 8'h10, 40, $sformatf("fault %0d cycles into the power-up", fault_steps[n]), value);
      if (good_fall_edge - good_rise_edge != fault_steps[n])
        fail($sformatf("good cut %0d cycles after it rose, meant %0d", good_fall_edge - good_rise_edge, fault_steps[n]));
      fault_edge = good_fall_edge + GOOD_EDGES;
      if (fault_steps[n] <= join_start)
        expected = RESET_DOWN_CYCLES + CLOCK_DOWN_CYCLES;
      else if (fault_steps[n] <= join_start + JOIN_CYCLES)
        expected = QUIESCE_CYCLES - 1 + RESET_DOWN_CYCLES + CLOCK_DOWN_CYCLES;
      else
        expected = QUIESCE_CYCLES + RESET_DOWN_CYCLES + CLOCK_DOWN_CYCLES;
      if (req_fall_edge - fault_edge != expected)
        fail($sformatf("fault %0d cycles into the power-up: trig_pwr_req fell after %0d cycles, expected %0d",
                       fault_steps[n], req_fall_edge - fault_edge, expected));
      drain();
      model.power_down();
      model.pwr_ctrl = 1'b0;
      good_cut <= 1'b0;
      regulator_drop = 1'b0;
      wait_ring(10);
      top_write(PWR_STATUS, 8'h10);
      top_read(PWR_CTRL, value);
      host.either = 1'b0;
      flush_check = 1'b1;
    end
    top_read(PWR_STATUS, value);
    if (value[4:0] != 5'b00000)
      fail($sformatf("PWR_STATUS %02h after the faults were cleared", value));
    power_up();
    tile_read(2, DELAY_BASE, value);
  endtask

  // RESETS
  task automatic test_resets();
    bit [7:0] value;
    bit [7:0] old_value;
    bit [7:0] new_value;
    bit       accepted;
    int       id;
    int       offsets[$];

    load_random_signature(1);
    drive_link_bits();
    load_signature(64'h81 << 8);
    taps_random = 1'b1;
    top_write(CAP_CTRL, ARM);

    note("ring_rst_n alone in mid-traffic; fab_clk logic keeps running");
    traffic_writes = 1'b0;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait_ring(70);
    schedule_ring_reset(ring_cycle + 1, 4);
    wait_ring(80);
    traffic_on = 1'b0;
    while (host.send_queue.size() > 0)
      @(posedge ring_clk);

    note("first cycle after ring_rst_n, after an idle byte");
    ring_send_from = ring_cycle + 3 + 5;
    void'(host.post(2, 'h0321, 1'b1, 8'h9A, EXPECT_AUTO, 8'd4));
    void'(host.post(0, TOP_ID, 1'b0, 8'd0, EXPECT_EITHER));
    void'(host.post(0, TOP_ID, 1'b0, 8'd0, EXPECT_EITHER));
    schedule_ring_reset(ring_cycle + 3, 5);
    wait_ring(20);
    void'(host.post(0, TOP_ID, 1'b0, 8'd0));
    drain();

    note("a frame running across the end of ring_rst_n, and one right behind it, are dropped");
    ring_send_from = ring_cycle + 3 + 3;
    void'(host.post(2, 'h0456, 1'b1, 8'h21, EXPECT_AUTO, 8'd2));
    void'(host.post(0, REC_ENABLE + 4, 1'b1, 8'h44));
    host.post_idle(1);
    void'(host.post(0, TOP_ID, 1'b0, 8'd0, EXPECT_EITHER));
    schedule_ring_reset(ring_cycle + 3, 5);
    drain();
    wait_ring(10);
    top_read(REC_ENABLE + 4, value);
    if (value != 8'h00)
      fail($sformatf("REC_ENABLE[4] %02h, written by a frame that the node must drop", value));

    note("ring_rst_n in the middle of a tile write");
    offsets = '{1, 3, 5, 8, 12, 16, 20, 25, 29};
    foreach (offsets[n]) begin
      old_value = model.read_tile(3, DELAY_BASE + 40);
      new_value = old_value ^ 8'h05;
      id = host.post(4, DELAY_BASE + 40, 1'b1, new_value);
      while (host.frames[id].start < 0)
        @(posedge ring_clk);
      schedule_ring_reset(host.frames[id].start + offsets[n], 3);
      drain();
      wait_ring(12);
      access(4, DELAY_BASE + 40, 1'b0, 8'd0, accepted, value, EXPECT_ACCEPT, 1'b0);
      if (value != old_value && value != new_value)
        fail($sformatf("DELAY[40] of tile 3 %02h after ring_rst_n at byte %0d of its write of %02h (was %02h)", value, offsets[n], new_value, old_value));
      model.write_tile(3, DELAY_BASE + 40, value);
      void'(host.post(4, DELAY_BASE + 39, 1'b0, 8'd0));
      void'(host.post(4, DELAY_BASE + 41, 1'b0, 8'd0));
      tile_write(3, DELAY_BASE + 40, 8'(n));
      void'(host.post(4, DELAY_BASE + 40, 1'b0, 8'd0));
      drain();
    end
    ambiguous_writes.delete();

    note("capture and tile configuration survived the ring resets");
    capture_status(value);
    if (!value[ARMED])
      fail($sformatf("CAP_STATUS %02h, capture stopped by ring_rst_n", value));
    top_write(CAP_CTRL, ABORT);
    taps_random = 1'b0;
    begin
      int count;
      read_out(count);
      void'(compare_entries("capture across ring_rst_n"));
    end

    note("fab_rst_n alone in mid-traffic");
    taps_random = 1'b1;
    traffic_writes = 1'b1;
    traffic_tiles = 8'hF0;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait_ring(60);
    flush_check = 1'b0;
    fab_reset(30);
    flush_check = 1'b1;
    wait_ring(100);
    traffic_on = 1'b0;
    drain();
    top_read(PWR_STATUS, value);
    if (value[3:0] != 4'b0000)
      fail($sformatf("PWR_STATUS %02h after fab_rst_n", value));
    settle_top_registers();
    void'(host.post(5, DELAY_BASE, 1'b0, 8'd0));

    note("short fab_rst_n pulse in mid-traffic: no stale frame replays");
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait_ring(50);
    fab_reset(2);
    wait_ring(30);
    fab_reset(2);
    wait_ring(100);
    traffic_on = 1'b0;
    drain();
    wait_ring(20);
    settle_top_registers();

    note("first cycle after fab_rst_n");
    ring_send_from = ring_cycle + 1000;
    void'(host.post(0, TOP_ID, 1'b0, 8'd0));
    void'(host.post(0, CAP_POST, 1'b1, 8'h6B));
    void'(host.post(0, CAP_POST, 1'b0, 8'd0));
    void'(host.post(1, 'h0321, 1'b1, 8'h9A, EXPECT_AUTO, 8'd1));
    fab_reset(12);
    ring_send_from = ring_cycle + 1;
    drain();
    settle_top_registers();
    top_write(CAP_POST, 8'h3C);
    top_read(CAP_POST, value);
    taps_random = 1'b0;

    // A reset that comes back while the other side still acknowledges the
    // last one must be held and handshaken again.
    note("ring_rst_n again while the fab_clk side still acknowledges the last one");
    offsets = '{1, 2, 3, 4, 6, 9};
    foreach (offsets[n]) begin
      schedule_ring_reset(ring_cycle + 2, 2);
      schedule_ring_reset(ring_cycle + offsets[n], 2);
      wait_ring(40);
      top_write(CAP_POST, 8'(n));
      top_read(CAP_POST, value);
    end

    note("fab_rst_n again while the ring_clk side still acknowledges the last one");
    offsets = '{1, 3, 6, 10, 15, 20, 28};
    foreach (offsets[n]) begin
      flush_check = 1'b0;
      fab_reset(2);
      wait_fab(offsets[n]);
      fab_reset(2);
      wait_ring(30);
      flush_check = 1'b1;
      top_write(CAP_POST, 8'(n));
      top_read(CAP_POST, value);
    end
  endtask

  // SRAM USERS
  task automatic new_history(int post_count);
    longint origin;
    top_write(CAP_POST, 8'(post_count));
    top_write(CAP_CTRL, ARM);
    wait_fab(60);
    pulse('{tap_index(0, 3)}, '{0}, 1, origin);
    wait_capture_done(10);
  endtask

  // Beats of an aborted read-out: the stalled beat, then the stream closed by cap_last.
  task automatic abort_read_out(int taken, string what);
    int       waited;
    int       expected;
    bit [7:0] value;
    entry_t   full[$];
    full = entries;
    beats.delete();
    ready_limit = taken;
    top_write(CAP_CTRL, READ);
    waited = 0;
    while (waited < 400 && !(beats.size() == taken && cap_valid === 1'b1)) begin
      @(posedge fab_clk);
      waited++;
    end
    wait_fab(5);
    if (beats.size() != taken || cap_valid !== 1'b1)
      fail($sformatf("%s: read-out not stalled at beat %0d", what, taken));
    top_write(CAP_CTRL, ABORT);
    wait_fab(20);
    ready_limit = -1;
    waited = 0;
    while (waited < 200 && (beats.size() == 0 || !beats[beats.size() - 1][64])) begin
      @(posedge fab_clk);
      waited++;
    end
    wait_fab(20);
    expected = taken % 2 == 0 ? taken + 2 : taken + 3;
    if (taken % 2 == 1 && taken + 1 >= 2 * full.size())
      expected = taken + 1;
    if (beats.size() != expected)
      fail($sformatf("%s: %0d beats after an abort stalled at beat %0d, expected %0d", what, beats.size(), taken, expected));
    if (beats.size() > 0 && !beats[beats.size() - 1][64])
      fail($sformatf("%s: aborted read-out not closed by cap_last", what));
    for (int n = 0; n < beats.size() && n / 2 < full.size(); n++)
      if (beats[n][63:0] != (n % 2 == 0 ? full[n / 2].cond : {full[n / 2].link, full[n / 2].stamp}))
        fail($sformatf("%s: beat %0d %016h differs from the full read-out", what, n, beats[n][63:0]));
    capture_status(value);
    if (!value[ABORTED] || value[READING])
      fail($sformatf("%s: CAP_STATUS %02h after the abort", what, value));
  endtask

  task automatic test_sram_users();
    int       count;
    bit [7:0] value;
    longint   origin;

    arm_condition(0, 0, 0, 0, 3);
    drive_link_bits();
    load_signature(64'h0);
    post_top(CAP_TRIG + 0, 8'h01);
    drain();
    random_mask = '1;
    random_mask[tap_index(0, 3)] = 1'b0;
    taps_random = 1'b1;
    wait_fab(60);

    note("capture running: READ and BIST held until capture is done");
    top_write(CAP_POST, 8'd10);
    top_write(CAP_CTRL, ARM);
    wait_fab(300);
    beats.delete();
    ready_hold = 1'b1;
    top_write(CAP_CTRL, READ);
    top_write(BIST_CTRL, 8'h01);
    capture_status(value);
    if (!value[ARMED] || value[READING] || !value[PENDING])
      fail($sformatf("CAP_STATUS %02h with READ held behind capture", value));
    top_read(BIST_STATUS, value);
    if (value[0])
      fail("BIST started while capture was running");
    pulse('{tap_index(0, 3)}, '{0}, 1, origin);
    wait_fab(40);
    capture_status(value);
    if (!value[DONE] || !value[READING])
      fail($sformatf("CAP_STATUS %02h, read-out did not start after capture", value));
    top_read(BIST_STATUS, value);
    if (value[0])
      fail("BIST started during the read-out");
    ready_hold = 1'b0;
    ready_percent = 80;
    while (beats.size() == 0 || !beats[beats.size() - 1][64])
      @(posedge fab_clk);
    count = beats.size();
    entries.delete();
    for (int n = 0; n + 1 < beats.size(); n += 2)
      entries.push_back({beats[n][63:0], beats[n + 1][63:32], beats[n + 1][31:0]});
    if (count != 512)
      fail($sformatf("held read-out gave %0d beats", count));
    void'(compare_entries("read-out held behind capture"));
    poll_top(BIST_STATUS, 8'h03, 8'h02, 200, "BIST held behind the read-out", value);
    if (value[3:2] != 0)
      fail($sformatf("BIST_STATUS %02h", value));
    top_read(CAP_WPTR, value);
    if (value != 0)
      fail($sformatf("CAP_WPTR %02h after BIST", value));

    note("read-out running: ARM held until cap_last is taken, then the history is overwritten");
    new_history(5);
    ready_hold = 1'b1;
    beats.delete();
    top_write(CAP_CTRL, READ);
    top_write(CAP_CTRL, ARM);
    capture_status(value);
    if (value[ARMED] || !value[READING] || !value[PENDING])
      fail($sformatf("CAP_STATUS %02h with ARM held behind a read-out", value));
    ready_hold = 1'b0;
    while (beats.size() == 0 || !beats[beats.size() - 1][64])
      @(posedge fab_clk);
    wait_fab(10);
    capture_status(value);
    if (!value[ARMED])
      fail($sformatf("CAP_STATUS %02h, held ARM did not start after the read-out", value));
    top_write(CAP_CTRL, ABORT);

    note("read-out running: BIST held until it ends");
    new_history(30);
    ready_hold = 1'b1;
    beats.delete();
    top_write(CAP_CTRL, READ);
    top_write(BIST_CTRL, 8'h01);
    top_read(BIST_STATUS, value);
    if (value[0])
      fail("BIST started during a stalled read-out");
    ready_hold = 1'b0;
    while (beats.size() == 0 || !beats[beats.size() - 1][64])
      @(posedge fab_clk);
    poll_top(BIST_STATUS, 8'h03, 8'h02, 200, "BIST held behind a read-out", value);

    note("abort while stalled on a first beat, on a second beat, and later on");
    new_history(40);
    ready_percent = 100;
    read_out(count);
    void'(compare_entries("history for the aborts"));
    abort_read_out(0, "abort on the first beat");
    abort_read_out(1, "abort on the second beat");
    abort_read_out(6, "abort on the first beat of entry 3");
    abort_read_out(9, "abort on the second beat of entry 4");
    read_out(count);
    void'(compare_entries("clean read-out after aborts"));
    capture_status(value);
    if (value[ABORTED])
      fail($sformatf("CAP_STATUS %02h, ABORTED not cleared by READ", value));

    note("SRAMs free after an abort while cap_ready stays low");
    beats.delete();
    ready_hold = 1'b1;
    top_write(CAP_CTRL, READ);
    wait_fab(30);
    top_write(CAP_CTRL, ABORT);
    run_bist("BIST after an abort with cap_ready low");
    ready_hold = 1'b0;
    wait_fab(30);
    if (beats.size() == 0 || !beats[beats.size() - 1][64])
      fail("stalled read-out not closed by cap_last after the abort");

    note("BIST running: ARM and READ held, BIST leaves the history empty");
    top_write(CAP_POST, 8'd3);
    beats.delete();
    top_write(BIST_CTRL, 8'h01);
    top_write(CAP_CTRL, ARM);
    top_write(CAP_CTRL, READ);
    capture_status(value);
    if (value[ARMED] || value[READING] || !value[PENDING])
      fail($sformatf("CAP_STATUS %02h with ARM and READ held behind BIST", value));
    poll_top(BIST_STATUS, 8'h03, 8'h02, 200, "BIST with held requests", value);
    wait_fab(10);
    if (beats.size() != 0)
      fail($sformatf("read-out after BIST gave %0d beats", beats.size()));
    capture_status(value);
    if (!value[ARMED])
      fail($sformatf("CAP_STATUS %02h, held ARM did not start after BIST", value));
    pulse('{tap_index(0, 3)}, '{0}, 1, origin);
    wait_capture_done(10);
    read_out(count);
    void'(compare_entries("capture after BIST"));

    note("BIST running: ABORT cancels held requests, BIST runs to its end");
    top_write(BIST_CTRL, 8'h01);
    top_write(CAP_CTRL, ARM);
    top_write(CAP_CTRL, ABORT);
    poll_top(BIST_STATUS, 8'h03, 8'h02, 200, "BIST with an abort", value);
    wait_fab(20);
    capture_status(value);
    if (value[ARMED] || value[PENDING] || value[READING])
      fail($sformatf("CAP_STATUS %02h, an ARM cancelled by ABORT ran", value));

    note("two requests in one write: read-out first, then capture");
    top_write(CAP_CTRL, ARM);
    wait_fab(20);
    top_write(CAP_CTRL, ABORT);
    top_read(CAP_WPTR, value);
    beats.delete();
    top_write(CAP_CTRL, ARM | READ);
    while (beats.size() == 0 || !beats[beats.size() - 1][64])
      @(posedge fab_clk);
    if (beats.size() != 2 * value)
      fail($sformatf("ARM with READ gave %0d beats of %0d entries", beats.size(), value));
    entries.delete();
    for (int n = 0; n + 1 < beats.size(); n += 2)
      entries.push_back({beats[n][63:0], beats[n + 1][63:32], beats[n + 1][31:0]});
    void'(compare_entries("read-out before capture"));
    wait_fab(10);
    capture_status(value);
    if (!value[ARMED])
      fail($sformatf("CAP_STATUS %02h, capture did not follow the read-out", value));
    top_write(CAP_CTRL, ABORT);
    taps_random = 1'b0;
  endtask

  // SEQUENCERS
  task automatic sequence_case(int a_at[$], int b_at[$], int expected[$], string what);
    longint origin;
    int     indices[$];
    int     at[$];
    indices.delete();
    at.delete();
    foreach (a_at[n]) begin
      indices.push_back(tap_index(5, 1));
      at.push_back(a_at[n]);
    end
    foreach (b_at[n]) begin
      indices.push_back(tap_index(5, 2));
      at.push_back(b_at[n]);
    end
    wait_fab(280);
    flush_log.delete();
    pulse(indices, at, 1, origin);
    wait_fab(20);
    if (flush_log.size() != expected.size())
      fail($sformatf("%s: %0d flush cycles, expected %0d", what, flush_log.size(), expected.size()));
    else
      foreach (expected[n])
        if (flush_log[n] != origin + expected[n])
          fail($sformatf("%s: flush at E%0d, expected E%0d", what, flush_log[n] - origin, expected[n]));
    flush_log.delete();
  endtask

  task automatic test_sequencer();
    longint origin;
    int     count;
    int     held_b[$];
    int     held_flush[$];

    note("tile 5: a is core tap 1 (term 0), b is core tap 2 (term 1); each sequencer gets a and b");
    set_tile(5, XSEL_BASE + 0, 8'd1);
    set_tile(5, XSEL_BASE + 1, 8'd2);
    set_tile(5, CARE_BASE, 8'h01);
    set_tile(5, VALUE_BASE, 8'h01);
    set_tile(5, CARE_BASE + 16, 8'h02);
    set_tile(5, VALUE_BASE + 16, 8'h02);
    for (int s = 0; s < 4; s++) begin
      set_tile(5, ORPLANE_BASE + 4 * (2 * s), 8'h01);
      set_tile(5, ORPLANE_BASE + 4 * (2 * s + 1), 8'h02);
    end
    set_tile(5, SEQ_CTRL + 0, 8'h01);
    set_tile(5, SEQ_CTRL + 4, 8'h02);
    set_tile(5, SEQ_CTRL + 8, 8'h03);
    set_tile(5, SEQ_WINDOW + 0, 8'd1);
    load_signature(64'h01 << 40);

    note("ordering window 1");
    sequence_case('{0}, '{1}, '{8}, "window 1, b one cycle after a");
    sequence_case('{0}, '{2}, '{}, "window 1, b two cycles after a");
    sequence_case('{0}, '{0}, '{}, "window 1, b with a");
    sequence_case('{0, 1}, '{1}, '{8}, "window 1, b with a second a");
    sequence_case('{}, '{0}, '{}, "window 1, b alone");

    note("ordering window 255");
    post_tile(5, SEQ_WINDOW + 0, 8'd255);
    drain();
    sequence_case('{0}, '{255}, '{262}, "window 255, b 255 cycles after a");
    sequence_case('{0}, '{256}, '{}, "window 255, b 256 cycles after a");
    sequence_case('{0}, '{100, 200}, '{107, 207}, "window 255, two b");

    note("ordering window 0 never matches");
    post_tile(5, SEQ_WINDOW + 0, 8'd0);
    drain();
    sequence_case('{0}, '{1}, '{}, "window 0");

    note("retry timer 1, secondary of sequencer 1");
    post_top(REC_ENABLE + 5, 8'h08);
    post_tile(5, SEQ_RETRY + 4, 8'd1);
    drain();
    sequence_case('{0, 1}, '{}, '{8}, "retry 1, a twice in a row");
    sequence_case('{0, 2}, '{}, '{}, "retry 1, a two cycles apart");
    sequence_case('{0}, '{}, '{}, "retry 1, a once");

    note("retry timer 255");
    post_tile(5, SEQ_RETRY + 4, 8'd255);
    drain();
    sequence_case('{0, 255}, '{}, '{262}, "retry 255, a 255 cycles apart");
    sequence_case('{0, 256}, '{}, '{}, "retry 256 apart");
    sequence_case('{0, 100, 200}, '{}, '{107, 207}, "retry 255, three a");

    note("order and retry together on sequencer 2, secondary and primary");
    post_tile(5, SEQ_WINDOW + 8, 8'd3);
    post_tile(5, SEQ_RETRY + 8, 8'd10);
    post_top(REC_ENABLE + 5, 8'h20);
    drain();
    sequence_case('{0, 8}, '{2, 10}, '{17}, "order and retry, secondary");
    sequence_case('{0, 20}, '{2, 22}, '{}, "order and retry, primaries too far apart");
    post_top(REC_ENABLE + 5, 8'h10);
    drain();
    sequence_case('{0, 8}, '{2, 12}, '{9}, "order and retry, primary");

    note("random trains on all sequencers against the model");
    post_tile(5, SEQ_WINDOW + 0, 8'd5);
    post_tile(5, SEQ_RETRY + 0, 8'd7);
    post_tile(5, SEQ_RETRY + 12, 8'd2);
    post_top(REC_ENABLE + 5, 8'hFF);
    drain();
    wait_fab(300);
    random_mask = '0;
    random_mask[tap_index(5, 1)] = 1'b1;
    random_mask[tap_index(5, 2)] = 1'b1;
    taps_random = 1'b1;
    wait_fab(1500);
    taps_random = 1'b0;

    note("ordering window 255 on each sequencer in turn, b held through every count");
    for (int n = 1; n <= 256; n++) begin
      held_b.push_back(n);
      if (n <= 255)
        held_flush.push_back(n + 7);
    end
    for (int s = 0; s < 4; s++) begin
      post_tile(5, SEQ_CTRL + 4 * s, 8'h01);
      post_tile(5, SEQ_WINDOW + 4 * s, 8'd255);
      post_top(REC_ENABLE + 5, 8'(1 << (2 * s)));
      drain();
      sequence_case('{0}, held_b, held_flush, $sformatf("sequencer %0d, window 255, b held", s));
    end
    post_top(REC_ENABLE + 5, 8'hFF);

    note("every tile as tile 5, each sequencer in each mode in turn, read through the capture");
    for (int t = 0; t < TILES; t++) begin
      if (t == 5)
        continue;
      post_tile(t, XSEL_BASE + 0, 8'd1);
      post_tile(t, XSEL_BASE + 1, 8'd2);
      post_tile(t, CARE_BASE, 8'h01);
      post_tile(t, VALUE_BASE, 8'h01);
      post_tile(t, CARE_BASE + 16, 8'h02);
      post_tile(t, VALUE_BASE + 16, 8'h02);
      for (int s = 0; s < 4; s++) begin
        post_tile(t, ORPLANE_BASE + 4 * (2 * s), 8'h01);
        post_tile(t, ORPLANE_BASE + 4 * (2 * s + 1), 8'h02);
      end
    end
    for (int t = 0; t < TILES; t++) begin
      random_mask[tap_index(t, 1)] = 1'b1;
      random_mask[tap_index(t, 2)] = 1'b1;
    end
    for (int turn = 0; turn < 4; turn++) begin
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < 4; s++) begin
          post_tile(t, SEQ_CTRL + 4 * s, 8'((t + s + turn) % 4));
          post_tile(t, SEQ_WINDOW + 4 * s, 8'($urandom_range(1, 12)));
          post_tile(t, SEQ_RETRY + 4 * s, 8'($urandom_range(1, 12)));
        end
      drain();
      taps_random = 1'b1;
      top_write(CAP_CTRL, ARM);
      wait_fab(300);
      top_write(CAP_CTRL, ABORT);
      taps_random = 1'b0;
      read_out(count);
      void'(compare_entries($sformatf("sequencer modes, turn %0d", turn)));
    end
    random_mask = '1;
  endtask

  // DATA PATH SWEEP
  // Each condition is a term that is true while its six match inputs are all
  // 0. Taps are high one cycle in eight, so a wrong input bit shows in about
  // half of the cycles in which it differs. Ten crossbar settings give every
  // input every source group. A source takes delay 7 when it is first
  // selected, which passes through every stage, and other delays after that.
  int delay_turn[TILES][SOURCES];

  function automatic int sweep_source(int t, int m, int c);
    return 16 * ((m + c + t) % 10) + (m + 7 * c + 3 * t + m / 10) % 16;
  endfunction

  function automatic int sweep_lane_tap(int t, int l, int c);
    return 16 * ((l + c + t) % 8) + (l + 5 * c + 3 * t) % 16;
  endfunction

  // Tile 0 drives the west end, where the link bits show its lanes. Tile t
  // is seen by tile t - 1, and tile 6 by tile 7 as well.
  function automatic bit lane_watched(int t, int l, int c);
    if (t == 0)
      return 1'b1;
    for (int m = 0; m < INPUTS; m++) begin
      if (sweep_source(t - 1, m, c) == SOURCES - LANES + l)
        return 1'b1;
      if (t == TILES - 2 && sweep_source(TILES - 1, m, c) == SOURCES - LANES + l)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Condition k of every tile follows term first + k, which cares the inputs
  // m = k + shift (mod 8) with value 0.
  function automatic void load_nor_terms(int first, int shift);
    bit [7:0] care;
    bit [7:0] row;
    for (int t = 0; t < TILES; t++)
      for (int k = 0; k < 8; k++) begin
        care = 8'(1 << ((k + shift) % 8));
        for (int b = 0; b < 6; b++)
          if (model.care[t][first + k][8*b +: 8] != care)
            set_tile(t, CARE_BASE + 16 * (first + k) + b, care);
        for (int b = 0; b < 3; b++) begin
          row = 8'((24'd1 << (first + k)) >> (8 * b));
          if (model.orplane[t][k][8*b +: 8] != row)
            set_tile(t, ORPLANE_BASE + 4 * k + b, row);
        end
      end
  endfunction

  task automatic sweep_step(int c);
    int source;
    int delay;
    int tap;
    int count;

    for (int t = 0; t < TILES; t++)
      for (int m = 0; m < INPUTS; m++) begin
        source = sweep_source(t, m, c);
        delay = delay_turn[t][source] == 0 ? 7 : (source + t + 3 * delay_turn[t][source]) % 7;
        delay_turn[t][source]++;
        if (model.xsel[t][m] != source)
          post_tile(t, XSEL_BASE + m, 8'(source));
        if (model.delay[t][source] != delay)
          post_tile(t, DELAY_BASE + source, 8'(delay));
      end
    for (int t = 0; t < TILES; t++)
      for (int l = 0; l < LANES; l++) begin
        tap = sweep_lane_tap(t, l, c);
        if (model.hsel[t][l] != tap && lane_watched(t, l, c))
          post_tile(t, HSEL_BASE + 2 * l, 8'(tap));
      end
    drain();

    wait_fab(30);
    top_write(CAP_CTRL, ARM);
    wait_fab(262);
    top_write(CAP_CTRL, ABORT);
    read_out(count);
    if (count != 512)
      fail($sformatf("sweep %0d: read-out of %0d beats, expected 512", c, count));
    void'(compare_entries($sformatf("sweep %0d", c)));
  endtask

  task automatic test_datapath();
    note("every tile drives every hub lane both ways; tiles 0 to 6 take the lanes from the east, tile 7 from the west");
    for (int t = 0; t < TILES; t++)
      for (int l = 0; l < LANES; l++)
        set_tile(t, HCTL_BASE + 2 * l, t == TILES - 1 ? 8'h03 : 8'h07);
    load_nor_terms(0, 0);
    load_signature(64'h0);

    taps_sparse = 1'b1;
    taps_random = 1'b1;
    for (int c = 0; c < 10; c++) begin
      if (c == 5) begin
        note("conditions move to terms 4 to 11, each on the next row of inputs");
        load_nor_terms(4, 1);
        load_signature(64'h0);
      end
      note($sformatf("crossbar setting %0d", c));
      sweep_step(c);
    end
    taps_random = 1'b0;
    taps_sparse = 1'b0;
  endtask

  // Each test runs from its own initial block. Verilator inlines every task,
  // and one sequence holding all the tests compiles to a single C++ function
  // too large to build in reasonable time.
  bit started;
  bit test_done;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hub") begin
      test_hub();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "capture") begin
      test_capture();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "power") begin
      test_power();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "sram_users") begin
      test_sram_users();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "sequencer") begin
      test_sequencer();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "datapath") begin
      test_datapath();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (!(test_name inside {"workload", "latency", "hub", "ring", "registers", "capture", "bist", "power", "resets", "sram_users", "sequencer", "datapath"})) begin
      fail($sformatf("no test named %s", test_name));
      test_done = 1'b1;
    end
  end

  // WATCHDOG
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    model = new();
    host = new(model);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    random_mask = '1;
    $display("test %s seed %0d", test_name, seed);

    start_up();
    started = 1'b1;
    wait (test_done);
    drain();
    wait_ring(40);

    $display("%0d frames, %0d fab_clk cycles of flush_req against the model, %0d with flush_req set", host.frames.size(), flush_compared, flush_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
