`timescale 1ns/1ps
module bist_tb;

  localparam int OPERATIONS = 2560;   // 10 per address

  `include "dtf_top_bench.svh"

  int ring_errors = 0;
  int status_errors = 0;
  int fail_bit_errors = 0;

  function automatic void error(string text);
    if (ring_errors + status_errors <= 20)
      $display("ERROR %s", text);
  endfunction

  // RING HOST
  // One frame at a time, to the fabric (HOP 0), answered D ring_clk cycles
  // after it was sent.
  task automatic access(bit write, int address, logic [7:0] data, output logic [7:0] value);
    logic [7:0] answer [5];
    int         waited;

    @(negedge ring_clk);
    ring_rx_frame <= 1'b1;
    ring_rx_data <= 8'h00;
    @(negedge ring_clk) ring_rx_data <= {write, 7'd0};
    @(negedge ring_clk) ring_rx_data <= address[15:8];
    @(negedge ring_clk) ring_rx_data <= address[7:0];
    @(negedge ring_clk) ring_rx_data <= data;
    @(negedge ring_clk);
    ring_rx_frame <= 1'b0;
    ring_rx_data <= 8'h00;

    waited = 0;
    while (ring_tx_frame !== 1'b1 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    for (int n = 0; n < 5; n++) begin
      answer[n] = ring_tx_frame === 1'b1 ? ring_tx_data : 8'hxx;
      @(negedge ring_clk);
    end
    value = answer[4];
    if (answer[0] !== 8'hff || answer[1][6] !== 1'b1 || answer[2] !== address[15:8] || answer[3] !== address[7:0]) begin
      ring_errors++;
      error($sformatf("ring %0.1f ns: frame for %04h came back %h %h %h %h %h", $realtime, address[15:0], answer[0],
                      answer[1], answer[2], answer[3], answer[4]));
    end
  endtask

  // MARCH C- AT THE MACRO PINS
  // Every enabled cycle of each macro is held to the next operation of
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  task automatic march_operation(int index, output bit write, output int address, output bit value);
    int element;
    int step;

    if (index < 256) begin
      write = 1'b1;
      address = index;
      value = 1'b0;
    end else if (index < 256 + 4 * 512) begin
      element = (index - 256) / 512 + 1;
      step = (index - 256) % 512;
      write = step % 2;
      address = element >= 3 ? 255 - step / 2 : step / 2;
      value = (element == 1 || element == 3) ? write : !write;
    end else begin
      write = 1'b0;
      address = index - 256 - 4 * 512;
      value = 1'b0;
    end
  endtask

  wire        ce [2];
  wire        we [2];
  wire [7:0]  addr [2];
  wire [63:0] wdata [2];

  assign ce[0]    = dut.\u_sram_a.u_macro .ce_in;
  assign we[0]    = dut.\u_sram_a.u_macro .we_in;
  assign addr[0]  = dut.\u_sram_a.u_macro .addr_in;
  assign wdata[0] = dut.\u_sram_a.u_macro .wd_in;
  assign ce[1]    = dut.\u_sram_b.u_macro .ce_in;
  assign we[1]    = dut.\u_sram_b.u_macro .we_in;
  assign addr[1]  = dut.\u_sram_b.u_macro .addr_in;
  assign wdata[1] = dut.\u_sram_b.u_macro .wd_in;

  bit    checking = 0;
  int    operation [2];
  int    march_errors [2];
  string march_first [2];

  // The pins are sampled on the falling edge, half a cycle before the macro
  // takes them.
  always @(negedge fab_clk) if (checking)
    for (int m = 0; m < 2; m++) begin
      bit    write;
      int    address;
      bit    value;
      string seen;

      if (ce[m] !== 1'b0) begin
        march_operation(operation[m], write, address, value);
        seen = $sformatf("ce %b we %b addr %h wd %h", ce[m], we[m], addr[m], wdata[m]);
        if (operation[m] >= OPERATIONS || ce[m] !== 1'b1 || we[m] !== write || addr[m] !== address[7:0]
            || (write && wdata[m] !== {64{value}})) begin
          if (march_errors[m] == 0 && operation[m] >= OPERATIONS)
            march_first[m] = $sformatf("operation %0d beyond the %0d of March C- (%s)", operation[m], OPERATIONS, seen);
          else if (march_errors[m] == 0)
            march_first[m] = $sformatf("operation %0d at %0.1f ns is %s, expected %s %h of %0d", operation[m], $realtime,
                                       seen, write ? "write" : "read", address[7:0], value);
          march_errors[m]++;
        end
        operation[m]++;
      end
    end

  // BIST RUNS
  logic [7:0] status;

  task automatic run_bist(int number);
    int polls;

    operation[0] = 0;
    operation[1] = 0;
    access(1, 'h050, 8'h01, status);
    access(0, 'h051, 8'h00, status);
    if (status !== 8'h01) begin
      status_errors++;
      error($sformatf("bist_status: run %0d, BIST_STATUS %h just after START, expected 01", number, status));
    end
    polls = 0;
    while (status[1] !== 1'b1 && polls < 100) begin
      access(0, 'h051, 8'h00, status);
      polls++;
    end
    if (status[1] !== 1'b1 || status[0] !== 1'b0 || $isunknown(status)) begin
      status_errors++;
      error($sformatf("bist_status: run %0d, BIST_STATUS %h after %0d polls, DONE never set", number, status, polls));
    end
    if (status[3:2] !== 2'b00)
      fail_bit_errors++;
    $display("BIST %0d status %h FAIL_A %b FAIL_B %b operations %0d %0d", number, status, status[2], status[3],
             operation[0], operation[1]);
    for (int m = 0; m < 2; m++)
      if (operation[m] != OPERATIONS && march_errors[m] == 0) begin
        march_first[m] = $sformatf("run %0d ended after %0d operations", number, operation[m]);
        march_errors[m]++;
      end
  endtask

  initial begin
    repeat (20) @(posedge ring_clk);
    fab_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge ring_clk);
    checking = 1;

    access(0, 'h000, 8'h00, status);
    if (status !== 8'hd7) begin
      ring_errors++;
      error($sformatf("ring: ID read %h", status));
    end
    access(0, 'h051, 8'h00, status);
    if (status !== 8'h00) begin
      status_errors++;
      error($sformatf("bist_status: BIST_STATUS %h after reset, expected 00", status));
    end

    // The second run shows that START clears DONE and the fail bits.
    run_bist(1);
    run_bist(2);

    for (int m = 0; m < 2; m++)
      if (march_errors[m] > 0)
        $display("MARCH %0d errors %0d, first: %s", m, march_errors[m], march_first[m]);
      else
        $display("MARCH %0d errors 0", m);
    $display("ERRORS ring %0d bist_status %0d fail_bits %0d", ring_errors, status_errors, fail_bit_errors);
    $display("END");
    $finish;
  end

endmodule
