`timescale 1ns/1ps
module power_down_tb;

  localparam int FRAMES = 4096;

  `include "dtf_top_bench.svh"

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s", $realtime, text);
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

  // RING HOST
  // Frames go out back to back. Every frame addresses the fabric (HOP 0) and
  // comes back in order, D ring_clk cycles later.
  logic [7:0] sent_ctl [FRAMES];
  logic [7:0] sent_hi [FRAMES];
  logic [7:0] sent_lo [FRAMES];
  logic [7:0] sent_data [FRAMES];
  logic [7:0] got_ctl [FRAMES];
  logic [7:0] got_data [FRAMES];
  int         queued = 0;
  int         sent = 0;
  int         answered = 0;

  always @(negedge ring_clk) begin
    if (sent < queued) begin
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
          fail("frame at ring_tx_ with none outstanding");
        else begin
          if (answer[0] !== 8'hff)
            fail($sformatf("frame %0d left with HOP %h, expected ff", answered, answer[0]));
          if (answer[2] !== sent_hi[answered] || answer[3] !== sent_lo[answered])
            fail($sformatf("frame %0d came back with address %h%h, sent %h%h", answered, answer[2], answer[3],
                           sent_hi[answered], sent_lo[answered]));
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

  task automatic drain();
    wait (answered == queued);
  endtask

  task automatic access(bit write, int unit, int address, logic [7:0] data, output bit accepted, output logic [7:0] value);
    int id;
    id = queue_frame(write, unit, address, data);
    drain();
    accepted = got_ctl[id][6];
    value = got_data[id];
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

  // Condition 0 of tile 0 is term 0 alone, true while core_tap[0] is 1 with
  // no delay. Every other register takes a random value.
  int seed = 11;

  task automatic build_signature(int terms);
    void'($urandom(seed));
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

  // SEQUENCE
  bit         accepted;
  logic [7:0] value;
  int         first_id;
  int         sampled;
  int         sample [600];
  int         terms;
  int         edge_count;
  int         flush_edge;
  int         flush_cycles;
  realtime    started;

  initial begin
    repeat (20) @(posedge ring_clk);
    fab_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1;
    repeat (40) @(posedge ring_clk);
    $display("PHASE reset done at %0.1f ns, tiles off", $realtime);

    // Tiles off
    access(0, 0, 'h000, 8'h00, accepted, value);
    if (!accepted || value !== 8'hd7)
      fail($sformatf("ID read %h, accepted %0d", value, accepted));
    access(0, 1, 'h3f0, 8'h00, accepted, value);
    if (accepted)
      fail("tile 0 answered with VDD_TRIG off");
    $display("PHASE tiles off: ID read, tile 0 frame not accepted as expected, %0d unknown top output samples",
             unknown_samples);

    // Power-up through PWR_CTRL.ON and the regulator handshake
    for (int t = 0; t < 8; t++)
      access(1, 0, 'h020 + t, 8'h00, accepted, value);
    access(1, 0, 'h010, 8'h01, accepted, value);
    started = $realtime;
    value = 0;
    for (int poll = 0; poll < 200 && value[0] !== 1'b1; poll++)
      access(0, 0, 'h011, 8'h00, accepted, value);
    if (value[0] !== 1'b1)
      fail($sformatf("PWR_STATUS %h, tiles not on", value));
    $display("PHASE tiles on after %0.1f ns, PWR_STATUS %h, trig_pwr_req %b, trig_pwr_good %b",
             $realtime - started, value, trig_pwr_req, trig_pwr_good);

    access(0, 1, 'h3f0, 8'h00, accepted, value);
    terms = value;
    if (!accepted || $isunknown(value) || value == 0 || value > 24)
      fail($sformatf("TILE_PTERMS read %h, accepted %0d", value, accepted));
    build_signature(terms);
    $display("PHASE signature of %0d registers, PTERMS %0d", count, terms);

    // Reset values
    // Every eighth register is read: the tile outputs are checked in every
    // cycle from reset, and a full read costs a quarter of the run.
    started = $realtime;
    sampled = 0;
    first_id = queued;
    for (int i = 0; i < count; i++)
      if (i % 8 == 0 || i == count - 1) begin
        void'(queue_frame(0, 1, address[i], 8'h00));
        sample[sampled] = i;
        sampled++;
      end
    drain();
    for (int n = 0; n < sampled; n++)
      if (!got_ctl[first_id + n][6] || got_data[first_id + n] !== 8'h00)
        fail($sformatf("register %03h read %h after power-up, accepted %0d", address[sample[n]], got_data[first_id + n],
                       got_ctl[first_id + n][6]));
    $display("PHASE %0d registers (every eighth) read as reset (0) in %0.1f ns", sampled, $realtime - started);

    // Load and read-back

    started = $realtime;
    first_id = queued;
    for (int i = 0; i < count; i++) void'(queue_frame(1, 1, address[i], load[i]));
    drain();
    for (int i = 0; i < count; i++)
      if (!got_ctl[first_id + i][6])
        fail($sformatf("write to register %03h not accepted", address[i]));
    first_id = queued;
    for (int i = 0; i < count; i++) void'(queue_frame(0, 1, address[i], 8'h00));
    drain();
    for (int i = 0; i < count; i++)
      if (!got_ctl[first_id + i][6] || got_data[first_id + i] !== (load[i] & mask[i]))
        fail($sformatf("register %03h read %h, wrote %h, expected %h", address[i], got_data[first_id + i], load[i],
                       load[i] & mask[i]));
    $display("PHASE %0d registers written and read back in %0.1f ns", count, $realtime - started);

    // Condition to flush_req
    access(1, 0, 'h028, 8'hff, accepted, value);
    access(1, 0, 'h020, 8'h01, accepted, value);
    repeat (20) @(posedge fab_clk);
    if (flush_req !== 1'b0)
      fail("flush_req set before the tap");
    @(negedge fab_clk) core_tap[0] = 1'b1;
    @(negedge fab_clk) core_tap[0] = 1'b0;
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
      fail($sformatf("flush_req at E%0d for %0d cycles, expected E7 for 1", flush_edge, flush_cycles));
    access(0, 0, 'h028, 8'h00, accepted, value);
    if (value !== 8'h01)
      fail($sformatf("REC_STICKY[0] read %h, expected 01", value));
    $display("PHASE condition 0 of tile 0: flush_req at E%0d for %0d cycle, REC_STICKY[0] %h", flush_edge,
             flush_cycles, value);

    for (int t = 0; t < 8; t++)
      $display("TILE %0d unknown_samples %0d", t, tile_unknown(t));
    if (unknown_samples > 0)
      $display("TOP unknown_samples %0d, first at %s", unknown_samples, unknown_first);
    else
      $display("TOP unknown_samples 0");
    $display("FRAMES %0d", answered);
    $display("ERRORS %0d", errors);
    $finish;
  end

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
