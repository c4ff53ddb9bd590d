`timescale 1ns/1ps
module xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES   = 2000;

  `include "dtf_top_bench.svh"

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
