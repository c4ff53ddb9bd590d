`timescale 1ns/1ps
module xprop_tb;

  localparam real FAB_HALF  = 0.588;
  localparam real RING_HALF = 2.5;
  localparam int  RESET_CYCLES = 20;
  localparam int  RUN_CYCLES   = 2000;

  logic         fab_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [511:0] core_tap = '0;
  logic [511:0] uncore_tap = '0;
  logic         cap_ready = 1'b1;
  logic [7:0]   ring_rx_data = '0;
  logic         ring_rx_frame = 1'b0;
  logic         trig_pwr_good = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;

  wire          flush_req;
  wire  [63:0]  cap_data;
  wire          cap_valid;
  wire          cap_last;
  wire  [7:0]   ring_tx_data;
  wire          ring_tx_frame;
  wire          trig_pwr_req;
  wire  [8:0]   scan_out;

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

  always #(FAB_HALF) fab_clk = ~fab_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // CHECKS AFTER RESET
  // Sampled on the falling edge, half a period after each register updates.
  localparam int SIGNALS = 16;
  bit      checking = 0;
  int      unknown [SIGNALS];
  realtime first [SIGNALS];
  string   names [SIGNALS] = '{"flush_req", "cap_valid", "cap_last", "trig_pwr_req", "ring_tx_frame",
                               "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
                               "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]",
                               "cap_data", "ring_tx_data"};

  task automatic note(int index, logic value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge fab_clk) if (checking) begin
    note(0, flush_req);
    note(1, cap_valid);
    note(2, cap_last);
    note(3, trig_pwr_req);
    for (int c = 0; c < 9; c++) note(5 + c, scan_out[c]);
    note(14, ^cap_data);
  end

  always @(negedge ring_clk) if (checking) begin
    note(4, ring_tx_frame);
    note(15, ^ring_tx_data);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    fab_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1;
    repeat (RUN_CYCLES) @(posedge fab_clk);
    for (int i = 0; i < SIGNALS; i++)
      if (unknown[i] > 0)
        $display("UNKNOWN %s %0d samples, first at %0.3f ns", names[i], unknown[i], first[i]);
    $display("CHECKED %0d fab_clk cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule
