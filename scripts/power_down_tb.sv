`timescale 1ns/1ps
module power_down_tb;

  localparam int FRAMES = 4096;

  `include "dtf_top_bench.svh"

  string run_name = "load";
  string label;
  int    load_tile = 0;
  int    seed = 11;

  // ERRORS BY CHECK
  localparam int RING      = 0;
  localparam int OFF       = 1;
  localparam int SIGNATURE = 2;
  localparam int FLUSH     = 3;
  localparam int TRAFFIC   = 4;
  localparam int FAULT     = 5;
  localparam int KINDS     = 6;

  string kind_name [KINDS] = '{"ring", "off", "signature", "flush", "traffic", "power_fault"};
  int    errors [KINDS];
  int    printed = 0;

  task automatic fail(int kind, string text);
    errors[kind]++;
    printed++;
    if (printed <= 30)
      $display("ERROR %s %0.1f ns: %s", kind_name[kind], $realtime, text);
  endtask

  // REGULATOR
  // VDD_TRIG comes up 100 ns after the request and good follows 20 ns later.
  // Good falls at once when the request drops, ahead of the supply.
  logic vdd_trig = 1'b0;

  always @(trig_pwr_req) begin
    if (trig_pwr_req === 1'b1) begin
      #100 vdd_trig = 1'b1;
      #20 trig_pwr_good = 1'b1;
    end else begin
      trig_pwr_good = 1'b0;
      #20 vdd_trig = 1'b0;
    end
  end

  // The regulator's power-good comparator trips before the rail has gone, so
  // the supply is held for hold_up after good falls on a fault.
  task automatic supply_fault(realtime hold_up);
    trig_pwr_good = 1'b0;
    #(hold_up) vdd_trig = 1'b0;
  endtask

  // TOP OUTPUTS
  bit      checking = 0;
  int      unknown_samples = 0;
  string   unknown_first = "";

  always @(negedge fab_clk) if (checking) begin
    // Icarus reports every concatenation over 64 bits as unknown, so
    // reduce it first.
    if ((^{flush_req, cap_data, cap_valid, cap_last, trig_pwr_req, scan_out}) === 1'bx) begin
      if (unknown_samples == 0)
        unknown_first = $sformatf("%0.1f ns: flush_req %b cap_valid %b cap_last %b trig_pwr_req %b scan_out %b cap_data %h",
                                  $realtime, flush_req, cap_valid, cap_last, trig_pwr_req, scan_out, cap_data);
      unknown_samples++;
    end
  end

  always @(negedge ring_clk) if (checking) begin
    if ((^{ring_tx_frame, ring_tx_data}) === 1'bx) begin
      if (unknown_samples == 0)
        unknown_first = $sformatf("%0.1f ns: ring_tx_frame %b ring_tx_data %h", $realtime, ring_tx_frame, ring_tx_data);
      unknown_samples++;
    end
  end

  // CLAMPS
  // power_down.py writes this module from the top netlist: every cell that
  // reads a tile output must give a known value while VDD_TRIG is off.
  power_down_probes u_probes ();

  // RING BYPASS
  // While the fabric does not request power, every position passes the word
  // on its ring input to the next position one cycle later, with a non-zero
  // UNIT decremented. Position 7 feeds the return stages, which only the
  // frames at ring_tx_ show.
  wire [9:0] ring_word [8];

  assign ring_word[0] = {dut.u_tile_0.ring_in_valid, dut.u_tile_0.ring_in_frame, dut.u_tile_0.ring_in_data};
  assign ring_word[1] = {dut.u_tile_1.ring_in_valid, dut.u_tile_1.ring_in_frame, dut.u_tile_1.ring_in_data};
  assign ring_word[2] = {dut.u_tile_2.ring_in_valid, dut.u_tile_2.ring_in_frame, dut.u_tile_2.ring_in_data};
  assign ring_word[3] = {dut.u_tile_3.ring_in_valid, dut.u_tile_3.ring_in_frame, dut.u_tile_3.ring_in_data};
  assign ring_word[4] = {dut.u_tile_4.ring_in_valid, dut.u_tile_4.ring_in_frame, dut.u_tile_4.ring_in_data};
  assign ring_word[5] = {dut.u_tile_5.ring_in_valid, dut.u_tile_5.ring_in_frame, dut.u_tile_5.ring_in_data};
  assign ring_word[6] = {dut.u_tile_6.ring_in_valid, dut.u_tile_6.ring_in_frame, dut.u_tile_6.ring_in_data};
  assign ring_word[7] = {dut.u_tile_7.ring_in_valid, dut.u_tile_7.ring_in_frame, dut.u_tile_7.ring_in_data};

  logic [9:0] last_word [8];
  bit         last_off = 0;
  int         bypass_words [7];
  int         bypass_errors [7];
  string      bypass_first [7];

  function automatic logic [9:0] bypassed(logic [9:0] word);
    if (word[9] === 1'b1 && word[8] === 1'b1 && word[3:0] != 4'd0)
      word[3:0] = word[3:0] - 4'd1;
    return word;
  endfunction

  // Icarus gives $isunknown of a net array word with a variable index as 1,
  // so each word is copied first.
  always @(negedge fab_clk) if (checking) begin
    for (int t = 0; t < 7; t++)
      if (last_off && trig_pwr_req === 1'b0) begin
        logic [9:0] word;
        word = ring_word[t + 1];
        if ($isunknown(word) || word !== bypassed(last_word[t])) begin
          if (bypass_errors[t] == 0)
            bypass_first[t] = $sformatf("%0.1f ns: word %h into position %0d, %h into position %0d a cycle earlier",
                                        $realtime, word, t + 1, last_word[t], t);
          bypass_errors[t]++;
        end else if (word[9])
          bypass_words[t]++;
      end
    for (int t = 0; t < 8; t++)
      last_word[t] = ring_word[t];
    last_off = trig_pwr_req === 1'b0;
  end

  // RING HOST
  // Frames go out back to back. Every frame addresses the fabric (HOP 0) and
  // comes back in order, D ring_clk cycles later.
  logic [7:0] sent_ctl [FRAMES];
  logic [7:0] sent_hi [FRAMES];
  logic [7:0] sent_lo [FRAMES];
  logic [7:0] sent_data [FRAMES];
  realtime    sent_at [FRAMES];
  logic [7:0] got_ctl [FRAMES];
  logic [7:0] got_data [FRAMES];
  int         queued = 0;
  int         sent = 0;
  int         answered = 0;

  always @(negedge ring_clk) begin
    if (sent < queued) begin
      sent_at[sent] = $realtime;
      ring_rx_frame <= 1'b1;
      ring_rx_data <= 8'h00;
      @(negedge ring_clk) ring_rx_data <= sent_ctl[sent];
      @(negedge ring_clk) ring_rx_data <= sent_hi[sent];
      @(negedge ring_clk) ring_rx_data <= sent_lo[sent];
      @(negedge ring_clk) ring_rx_data <= sent_data[sent];
      sent++;
    end else begin
      ring_rx_frame <= 1'b0;
      ring_rx_data <= 8'h00;
    end
  end

  logic [7:0] answer [5];
  int         position = 0;

  always @(negedge ring_clk) begin
    if (ring_tx_frame === 1'b1) begin
      answer[position] = ring_tx_data;
      position++;
      if (position == 5) begin
        position = 0;
        if (answered >= sent)
          fail(RING, "frame at ring_tx_ with none outstanding");
        else begin
          if (answer[0] !== 8'hff)
            fail(RING, $sformatf("frame %0d left with HOP %h, expected ff", answered, answer[0]));
          if (answer[2] !== sent_hi[answered] || answer[3] !== sent_lo[answered])
            fail(RING, $sformatf("frame %0d came back with address %h%h, sent %h%h", answered, answer[2], answer[3],
                                 sent_hi[answered], sent_lo[answered]));
          if ($isunknown(answer[1]) || $isunknown(answer[4]))
            fail(RING, $sformatf("frame %0d came back with CTL %h DATA %h", answered, answer[1], answer[4]));
          if (answer[1][6] !== 1'b1 && answer[4] !== sent_data[answered])
            fail(RING, $sformatf("frame %0d not accepted, DATA %h changed from %h", answered, answer[4],
                                 sent_data[answered]));
          got_ctl[answered] = answer[1];
          got_data[answered] = answer[4];
          answered++;
        end
      end
    end else
      position = 0;
  end

  function automatic int queue_frame(bit write, int unit, int address, logic [7:0] data);
    sent_ctl[queued] = {write, 3'b000, unit[3:0]};
    sent_hi[queued] = address[15:8];
    sent_lo[queued] = address[7:0];
    sent_data[queued] = data;
    queued++;
    return queued - 1;
  endfunction

  // Each outstanding frame takes 5 ring_clk cycles to send and D = 24 to
  // pass, so a frame missing after that is lost and the run ends.
  task automatic drain();
    int limit;
    limit = 5 * (queued - answered) + 100;
    for (int n = 0; n < limit && answered < queued; n++)
      @(posedge ring_clk);
    if (answered < queued) begin
      fail(RING, $sformatf("%0d of %0d frames never came back", queued - answered, queued));
      finish();
    end
  endtask

  task automatic access(bit write, int unit, int address, logic [7:0] data, output bit accepted, output logic [7:0] value);
    int id;
    id = queue_frame(write, unit, address, data);
    drain();
    accepted = got_ctl[id][6];
    value = got_data[id];
  endtask

  task automatic write_top(int kind, int address, logic [7:0] data);
    bit         accepted;
    logic [7:0] value;
    access(1, 0, address, data, accepted, value);
    if (!accepted)
      fail(kind, $sformatf("write of %h to top register %03h not accepted", data, address));
  endtask

  task automatic read_top(int kind, int address, output logic [7:0] value);
    bit accepted;
    access(0, 0, address, 8'h00, accepted, value);
    if (!accepted)
      fail(kind, $sformatf("read of top register %03h not accepted", address));
  endtask

  // A frame for a tile while the bypass is in must come back not accepted.
  task automatic tiles_refuse(string when);
    int first_id;
    first_id = queued;
    for (int t = 0; t < 8; t++)
      void'(queue_frame(t[0], t + 1, 'h0a0 + t, 8'h5a));
    drain();
    for (int t = 0; t < 8; t++)
      if (got_ctl[first_id + t][6] !== 1'b0)
        fail(OFF, $sformatf("%s: frame for tile %0d accepted", when, t));
  endtask

  // POWER STATES
  // The ring node refuses every frame while it quiesces the ring, so a poll
  // of PWR_STATUS may be refused during a transition. A transition takes
  // about two polls.
  task automatic poll_status(int kind, logic [7:0] want, string what);
    bit         accepted;
    logic [7:0] value;
    realtime    start;
    start = $realtime;
    value = 8'hxx;
    for (int poll = 0; poll < 20 && value !== want; poll++) begin
      access(0, 0, 'h011, 8'h00, accepted, value);
      if (!accepted)
        value = 8'hxx;
    end
    if (value !== want)
      fail(kind, $sformatf("PWR_STATUS %h after %s, expected %h", value, what, want));
    $display("PHASE %s: %s, PWR_STATUS %h after %0.1f ns", label, what, value, $realtime - start);
  endtask

  task automatic power_up(int kind);
    write_top(kind, 'h010, 8'h01);
    poll_status(kind, 8'h0d, "power-up");
  endtask

  task automatic power_down(int kind);
    write_top(kind, 'h010, 8'h00);
    poll_status(kind, 8'h00, "power-down");
  endtask

  // TILE REGISTERS
  // Address, writable bits and the value to load, for every configuration
  // register of a tile.
  int          count = 0;
  int          address [600];
  logic [7:0]  mask [600];
  logic [7:0]  load [600];

  task automatic add(int where, logic [7:0] bits);
    address[count] = where;
    mask[count] = bits;
    load[count] = $urandom;
    count++;
  endtask

  function automatic logic [7:0] term_bits(int first, int terms);
    logic [7:0] bits;
    for (int n = 0; n < 8; n++)
      bits[n] = (first + n) < terms;
    return bits;
  endfunction

  task automatic set_load(int where, logic [7:0] value);
    for (int i = 0; i < count; i++)
      if (address[i] == where)
        load[i] = value;
  endtask

  function automatic logic [7:0] loaded(int where);
    for (int i = 0; i < count; i++)
      if (address[i] == where)
        return load[i] & mask[i];
    return 8'hxx;
  endfunction

  // Condition 0 is term 0 alone, true while the tile's core_tap[0] is 1
  // with no delay. Every other register takes a random value.
  task automatic build_signature(int terms);
    for (int i = 0; i < 160; i++) add(i, 8'h07);
    for (int m = 0; m < 48; m++) add('h0a0 + m, 8'hff);
    for (int j = 0; j < terms; j++) begin
      for (int b = 0; b < 6; b++) add('h100 + 16 * j + b, 8'hff);
      for (int b = 0; b < 6; b++) add('h108 + 16 * j + b, 8'hff);
    end
    for (int k = 0; k < 8; k++)
      for (int b = 0; b < 3; b++) add('h300 + 4 * k + b, term_bits(8 * b, terms));
    for (int s = 0; s < 4; s++) begin
      add('h320 + 4 * s, 8'h03);
      add('h321 + 4 * s, 8'hff);
      add('h322 + 4 * s, 8'hff);
    end
    for (int l = 0; l < 32; l++) begin
      add('h340 + 2 * l, 8'h7f);
      add('h341 + 2 * l, 8'h07);
    end
    set_load('h000, 8'h00);
    set_load('h0a0, 8'h00);
    for (int b = 0; b < 6; b++) set_load('h100 + b, b == 0 ? 8'h01 : 8'h00);
    set_load('h108, 8'h01 | ($urandom & 8'hfe));
    set_load('h300, 8'h01);
    set_load('h301, 8'h00);
    set_load('h302, 8'h00);
    set_load('h320, $urandom & 8'h02);
  endtask

  // RUN: SIGNATURE LOAD
  // The order of the register map's signature load: recovery disabled,
  // tiles on, tile registers, stale sticky bits cleared, recovery enabled.
  bit         accepted;
  logic [7:0] value;
  int         first_id;
  int         unit;
  int         sampled;
  int         sample [600];
  int         terms;
  int         edge_count;
  int         flush_edge;
  int         flush_cycles;
  realtime    started;

  task automatic run_load();
    unit = load_tile + 1;

    for (int t = 0; t < 8; t++)
      write_top(SIGNATURE, 'h020 + t, 8'h00);
    power_up(SIGNATURE);

    access(0, unit, 'h3f0, 8'h00, accepted, value);
    terms = value;
    if (!accepted || $isunknown(value) || value == 0 || value > 24)
      fail(SIGNATURE, $sformatf("TILE_PTERMS read %h, accepted %0d", value, accepted));
    build_signature(terms);
    $display("PHASE %s: signature of %0d registers for tile %0d, PTERMS %0d", label, count, load_tile, terms);

    // Reset values, from the first and last register of every clock-gated
    // bank and every eighth register between
    started = $realtime;
    sampled = 0;
    first_id = queued;
    for (int i = 0; i < count; i++)
      if (i % 8 == 0 || i == 0 || i == count - 1 || address[i] / 16 != address[i - 1] / 16
          || address[i] / 16 != address[i + 1] / 16) begin
        void'(queue_frame(0, unit, address[i], 8'h00));
        sample[sampled] = i;
        sampled++;
      end
    drain();
    for (int n = 0; n < sampled; n++)
      if (!got_ctl[first_id + n][6] || got_data[first_id + n] !== 8'h00)
        fail(SIGNATURE, $sformatf("register %03h read %h after power-up, accepted %0d", address[sample[n]],
                                  got_data[first_id + n], got_ctl[first_id + n][6]));
    $display("PHASE %s: %0d registers of every bank read as reset (0) in %0.1f ns", label, sampled,
             $realtime - started);

    // Load and read-back
    started = $realtime;
    first_id = queued;
    for (int i = 0; i < count; i++) void'(queue_frame(1, unit, address[i], load[i]));
    drain();
    for (int i = 0; i < count; i++)
      if (!got_ctl[first_id + i][6])
        fail(SIGNATURE, $sformatf("write to register %03h not accepted", address[i]));
    first_id = queued;
    for (int i = 0; i < count; i++) void'(queue_frame(0, unit, address[i], 8'h00));
    drain();
    for (int i = 0; i < count; i++)
      if (!got_ctl[first_id + i][6] || got_data[first_id + i] !== (load[i] & mask[i]))
        fail(SIGNATURE, $sformatf("register %03h read %h, wrote %h, expected %h", address[i], got_data[first_id + i],
                                  load[i], load[i] & mask[i]));
    $display("PHASE %s: %0d registers written and read back in %0.1f ns", label, count, $realtime - started);

    // Every other position executes its own UNIT
    for (int t = 0; t < 8; t++)
      if (t != load_tile)
        void'(queue_frame(1, t + 1, 'h0cf, 8'h30 + t));
    first_id = queued;
    for (int t = 0; t < 8; t++)
      void'(queue_frame(0, t + 1, 'h0cf, 8'h00));
    drain();
    for (int t = 0; t < 8; t++)
      if (!got_ctl[first_id + t][6] || got_data[first_id + t] !== (t == load_tile ? loaded('h0cf) : 8'h30 + t))
        fail(SIGNATURE, $sformatf("XSEL[47] of tile %0d read %h, accepted %0d", t, got_data[first_id + t],
                                  got_ctl[first_id + t][6]));

    // Recovery bits
    for (int t = 0; t < 8; t++)
      write_top(SIGNATURE, 'h028 + t, 8'hff);
    for (int t = 0; t < 8; t++)
      write_top(SIGNATURE, 'h020 + t, t == load_tile ? 8'h01 : 8'h00);
    for (int t = 0; t < 8; t++) begin
      read_top(SIGNATURE, 'h028 + t, value);
      if (value !== 8'h00)
        fail(SIGNATURE, $sformatf("REC_STICKY[%0d] read %h after the clear", t, value));
      read_top(SIGNATURE, 'h020 + t, value);
      if (value !== (t == load_tile ? 8'h01 : 8'h00))
        fail(SIGNATURE, $sformatf("REC_ENABLE[%0d] read %h", t, value));
    end
    $display("PHASE %s: 7 other tiles written and read at XSEL[47], recovery bits cleared and enabled", label);

    // Condition to flush_req
    repeat (20) @(posedge fab_clk);
    if (flush_req !== 1'b0)
      fail(FLUSH, "flush_req set before the tap");
    @(negedge fab_clk) core_tap[64 * load_tile] = 1'b1;
    @(negedge fab_clk) core_tap[64 * load_tile] = 1'b0;
    flush_edge = 0;
    flush_cycles = 0;
    for (edge_count = 2; edge_count <= 20; edge_count++) begin
      @(negedge fab_clk);
      if (flush_req === 1'b1) begin
        if (flush_edge == 0)
          flush_edge = edge_count;
        flush_cycles++;
      end
    end
    if (flush_edge != 7 || flush_cycles != 1)
      fail(FLUSH, $sformatf("flush_req at E%0d for %0d cycles, expected E7 for 1", flush_edge, flush_cycles));
    for (int t = 0; t < 8; t++) begin
      read_top(FLUSH, 'h028 + t, value);
      if (value !== (t == load_tile ? 8'h01 : 8'h00))
        fail(FLUSH, $sformatf("REC_STICKY[%0d] read %h after the match", t, value));
    end
    $display("PHASE %s: condition 0 of tile %0d gave flush_req at E%0d for %0d cycle", label, load_tile,
             flush_edge, flush_cycles);

    power_down(SIGNATURE);
    tiles_refuse("after power-down");
    $display("PHASE %s: tiles off again, frames for them not accepted", label);
  endtask

  // RUN: POWER-DOWN UNDER RING TRAFFIC
  // PWR_CTRL is cleared by one frame of a back-to-back stream to the top and
  // to every tile. Frames before it must all execute, frames after it may be
  // refused but never half-executed, and once the request has fallen every
  // tile frame is refused and every top frame executed.
  localparam int STREAM = 96;
  localparam int OFF_AT = 12;
  localparam int REQUEST_FALL_CYCLES = 300;   // power-down steps, about 120 fab_clk cycles

  int   stream_id [STREAM];
  int   stream_kind [STREAM];   // 0 top write, 1 top read, 2 tile read, 3 PWR_CTRL write
  int   stream_tile [STREAM];
  realtime request_fall = 0;

  always @(negedge trig_pwr_req) if (checking)
    request_fall = $realtime;

  task automatic run_traffic();
    logic [7:0] cap_post;
    int         refused;
    int         tile_accepted;
    realtime    off_sent;

    power_up(TRAFFIC);
    first_id = queued;
    for (int t = 0; t < 8; t++)
      void'(queue_frame(1, t + 1, 'h0a0, 8'h10 + t));
    drain();
    for (int t = 0; t < 8; t++)
      if (!got_ctl[first_id + t][6])
        fail(TRAFFIC, $sformatf("write to XSEL[0] of tile %0d not accepted", t));
    write_top(TRAFFIC, 'h042, 8'h00);
    cap_post = 8'h00;

    for (int i = 0; i < STREAM; i++) begin
      stream_tile[i] = (i / 2) % 8;
      if (i == OFF_AT) begin
        stream_kind[i] = 3;
        stream_id[i] = queue_frame(1, 0, 'h010, 8'h00);
      end else if (i % 4 == 0) begin
        stream_kind[i] = 0;
        stream_id[i] = queue_frame(1, 0, 'h042, i);
      end else if (i % 4 == 1) begin
        stream_kind[i] = 1;
        stream_id[i] = queue_frame(0, 0, 'h042, 8'h00);
      end else begin
        stream_kind[i] = 2;
        stream_id[i] = queue_frame(0, stream_tile[i] + 1, 'h0a0, 8'h00);
      end
    end

    request_fall = 0;
    drain();
    off_sent = sent_at[stream_id[OFF_AT]];

    refused = 0;
    tile_accepted = 0;
    for (int i = 0; i < STREAM; i++) begin
      int  id;
      bit  ok;
      bit  late;
      id = stream_id[i];
      ok = got_ctl[id][6];
      late = request_fall > 0 && sent_at[id] > request_fall;
      refused += !ok;
      if (i <= OFF_AT && !ok)
        fail(TRAFFIC, $sformatf("frame %0d of the stream refused before PWR_CTRL was cleared", i));
      case (stream_kind[i])
        0: begin
          if (ok)
            cap_post = i;
          else if (late)
            fail(TRAFFIC, $sformatf("top write %0d refused after the request fell", i));
        end
        1: begin
          if (ok && got_data[id] !== cap_post)
            fail(TRAFFIC, $sformatf("CAP_POST read %h in frame %0d, last accepted write %h", got_data[id], i, cap_post));
          if (!ok && late)
            fail(TRAFFIC, $sformatf("top read %0d refused after the request fell", i));
        end
        2: begin
          if (ok) begin
            tile_accepted++;
            if (got_data[id] !== 8'h10 + stream_tile[i])
              fail(TRAFFIC, $sformatf("XSEL[0] of tile %0d read %h in frame %0d", stream_tile[i], got_data[id], i));
            if (late)
              fail(TRAFFIC, $sformatf("tile %0d executed frame %0d after the request fell", stream_tile[i], i));
          end
        end
        default: ;
      endcase
    end
    if (request_fall == 0)
      fail(TRAFFIC, "trig_pwr_req never fell during the stream");
    else if (request_fall - off_sent > REQUEST_FALL_CYCLES * 2 * FAB_HALF)
      fail(TRAFFIC, $sformatf("trig_pwr_req fell %0.1f ns after PWR_CTRL was cleared", request_fall - off_sent));
    if (request_fall > 0 && request_fall > sent_at[stream_id[STREAM - 1]])
      fail(TRAFFIC, "the stream ended before trig_pwr_req fell");
    $display("PHASE %s: %0d frames, PWR_CTRL cleared by frame %0d, request fell %0.1f ns later, %0d refused, %0d tile reads executed",
             label, STREAM, OFF_AT, request_fall - off_sent, refused, tile_accepted);

    read_top(TRAFFIC, 'h011, value);
    if (value !== 8'h00)
      fail(TRAFFIC, $sformatf("PWR_STATUS %h after the stream, expected 00", value));
    tiles_refuse("after power-down under traffic");

    // Power-up again resets every tile
    power_up(TRAFFIC);
    first_id = queued;
    for (int t = 0; t < 8; t++)
      void'(queue_frame(0, t + 1, 'h0a0, 8'h00));
    drain();
    for (int t = 0; t < 8; t++)
      if (!got_ctl[first_id + t][6] || got_data[first_id + t] !== 8'h00)
        fail(TRAFFIC, $sformatf("XSEL[0] of tile %0d read %h after power-up, accepted %0d", t, got_data[first_id + t],
                                got_ctl[first_id + t][6]));
    $display("PHASE %s: powered up again, every tile reset", label);
  endtask

  // RUN: GOOD FALLS WHILE IN USE
  // Every tile holds an always-true condition 0 with recovery enabled, and
  // tile reads stream through the ring when good falls. The clamp of tile 7
  // closes up to 13 cycles after the fall at the pin, and its condition then
  // takes three more stages to flush_req, so flush_req is low from the 16th
  // edge after the fall. The rail is held for exactly those 13 cycles, the
  // least that the integration notes ask of the regulator.
  localparam int FLUSH_END_EDGE = 16;
  localparam realtime HOLD_UP = 13 * 2 * FAB_HALF;

  task automatic run_fault();
    int      last_high;
    int      stream_first;
    int      refused;

    power_up(FAULT);
    first_id = queued;
    for (int t = 0; t < 8; t++)
      void'(queue_frame(1, t + 1, 'h300, 8'h01));
    drain();
    for (int t = 0; t < 8; t++)
      if (!got_ctl[first_id + t][6])
        fail(FAULT, $sformatf("write to ORPLANE[0] of tile %0d not accepted", t));
    for (int t = 0; t < 8; t++)
      write_top(FAULT, 'h028 + t, 8'hff);
    for (int t = 0; t < 8; t++)
      write_top(FAULT, 'h020 + t, 8'h01);
    repeat (10) @(negedge fab_clk);
    for (int n = 0; n < 10; n++) begin
      @(negedge fab_clk);
      if (flush_req !== 1'b1)
        fail(FAULT, "flush_req low with an always-true condition in every tile");
    end

    stream_first = queued;
    for (int i = 0; i < 40; i++)
      void'(queue_frame(0, i % 8 + 1, 'h300, 8'h00));
    // Good falls just after an edge, which leaves the synchronizer its
    // longest delay before the clamps close.
    repeat (200) @(posedge fab_clk);
    #0.05;
    fork
      supply_fault(HOLD_UP);
    join_none

    last_high = 0;
    for (edge_count = 1; edge_count <= 40; edge_count++) begin
      @(negedge fab_clk);
      if (flush_req !== 1'b0) begin
        last_high = edge_count;
        if (edge_count >= FLUSH_END_EDGE)
          fail(FAULT, $sformatf("flush_req %b at the %0dth edge after trig_pwr_good fell", flush_req, edge_count));
      end
    end
    drain();
    refused = 0;
    for (int i = 0; i < 40; i++) begin
      if (!got_ctl[stream_first + i][6])
        refused++;
      else if (got_data[stream_first + i] !== 8'h01)
        fail(FAULT, $sformatf("ORPLANE[0] of tile %0d read %h around the fault", i % 8, got_data[stream_first + i]));
    end
    $display("PHASE %s: good fell, flush_req last high at edge %0d, %0d of 40 tile reads refused", label, last_high,
             refused);

    // Fault status, ON cleared, tiles bypassed
    poll_status(FAULT, 8'h10, "power fault");
    read_top(FAULT, 'h010, value);
    if (value !== 8'h00)
      fail(FAULT, $sformatf("PWR_CTRL %h after the fault, expected ON cleared", value));
    tiles_refuse("after the power fault");
    write_top(FAULT, 'h011, 8'h10);
    read_top(FAULT, 'h011, value);
    if (value !== 8'h00)
      fail(FAULT, $sformatf("PWR_STATUS %h after FAULT was cleared", value));

    // A new request repeats the tile reset
    power_up(FAULT);
    first_id = queued;
    for (int t = 0; t < 8; t++)
      void'(queue_frame(0, t + 1, 'h300, 8'h00));
    drain();
    for (int t = 0; t < 8; t++)
      if (!got_ctl[first_id + t][6] || got_data[first_id + t] !== 8'h00)
        fail(FAULT, $sformatf("ORPLANE[0] of tile %0d read %h after power-up, accepted %0d", t, got_data[first_id + t],
                              got_ctl[first_id + t][6]));
    for (int n = 0; n < 20; n++) begin
      @(negedge fab_clk);
      if (flush_req !== 1'b0)
        fail(FAULT, "flush_req set after the power-up that reset the tiles");
    end
    $display("PHASE %s: FAULT reported and cleared, tiles reset by the next power-up", label);
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("tile=%d", load_tile));
    if (run_name == "load")
      label = $sformatf("load_tile%0d", load_tile);
    else
      label = run_name;
    seed = seed + load_tile;
    void'($urandom(seed));

    repeat (20) @(posedge ring_clk);
    fab_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1;
    repeat (40) @(posedge ring_clk);
    $display("PHASE %s: reset done at %0.1f ns, tiles off", label, $realtime);

    // Tiles off
    read_top(OFF, 'h000, value);
    if (value !== 8'hd7)
      fail(OFF, $sformatf("ID read %h", value));
    tiles_refuse("tiles off");
    $display("PHASE %s: tiles off, ID read, frames for all 8 tiles not accepted", label);

    if (run_name == "load")
      run_load();
    else if (run_name == "traffic")
      run_traffic();
    else if (run_name == "fault")
      run_fault();
    else
      fail(RING, {"no run ", run_name});
    repeat (50) @(posedge fab_clk);
    finish();
  end

  task automatic finish();
    for (int t = 0; t < 8; t++)
      $display("TILE %0d unknown_samples %0d", t, tile_unknown(t));
    for (int t = 0; t < 7; t++)
      if (bypass_errors[t] > 0)
        $display("BYPASS %0d words %0d errors %0d, first at %s", t, bypass_words[t], bypass_errors[t], bypass_first[t]);
      else
        $display("BYPASS %0d words %0d errors 0", t, bypass_words[t]);
    u_probes.report();
    if (unknown_samples > 0)
      $display("TOP unknown_samples %0d, first at %s", unknown_samples, unknown_first);
    else
      $display("TOP unknown_samples 0");
    $display("FRAMES %0d", answered);
    for (int k = 0; k < KINDS; k++)
      $display("ERRORS %s %0d", kind_name[k], errors[k]);
    $display("END %s", label);
    $finish;
  endtask

  function automatic int tile_unknown(int t);
    case (t)
      0: return dut.u_tile_0.unknown_samples;
      1: return dut.u_tile_1.unknown_samples;
      2: return dut.u_tile_2.unknown_samples;
      3: return dut.u_tile_3.unknown_samples;
      4: return dut.u_tile_4.unknown_samples;
      5: return dut.u_tile_5.unknown_samples;
      6: return dut.u_tile_6.unknown_samples;
      default: return dut.u_tile_7.unknown_samples;
    endcase
  endfunction

endmodule
