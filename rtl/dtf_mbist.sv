// March C- memory BIST that runs over both SRAMs in parallel.
module dtf_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // granted by the capture arbiter
  output logic        busy,
  output logic        done,
  output logic        fail_a,
  output logic        fail_b,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] rdata_a,
  input  logic [63:0] rdata_b
);

  // March elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       busy_q;
  logic       done_q;
  logic       fail_a_q;
  logic       fail_b_q;
  logic       running_q;             // operations still to issue
  logic [2:0] element_q;
  logic [7:0] addr_q;
  logic       write_phase_q;         // second operation of a read-write pair
  logic       check_q;               // a read was issued last cycle
  logic       expect_q;              // value every bit of that read must have

  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       read_write_pair;
  logic       write_only;
  logic       issue_read;
  logic       element_end;
  logic       address_end;

  // ELEMENT DECODE
  assign read_value      = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value     = (element_q == 3'd1) || (element_q == 3'd3);
  assign descending      = (element_q == 3'd3) || (element_q == 3'd4);
  assign write_only      = (element_q == 3'd0);
  assign read_write_pair = !write_only && (element_q != LAST_ELEMENT);

  assign issue_read  = running_q && !write_only && !write_phase_q;
  assign address_end = descending ? (addr_q == 8'd0) : (addr_q == 8'd255);
  assign element_end = address_end && (!read_write_pair || write_phase_q);

  // SRAM PORT
  assign sram_ce    = running_q;
  assign sram_we    = running_q && (write_only || write_phase_q);
  assign sram_addr  = addr_q;
  assign sram_wdata = {64{write_value}};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      done_q        <= 1'b0;
      running_q     <= 1'b0;
      element_q     <= 3'd0;
      addr_q        <= 8'd0;
      write_phase_q <= 1'b0;
    end else if (start) begin
      busy_q        <= 1'b1;
      done_q        <= 1'b0;
      running_q     <= 1'b1;
      element_q     <= 3'd0;
      addr_q        <= 8'd0;
      write_phase_q <= 1'b0;
    end else if (running_q) begin
      if (read_write_pair && !write_phase_q) begin
        write_phase_q <= 1'b1;
      end else begin
        write_phase_q <= 1'b0;
        if (!element_end) begin
          addr_q <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
        end else if (element_q == LAST_ELEMENT) begin
          running_q <= 1'b0;
        end else begin
          element_q <= element_q + 3'd1;
          addr_q    <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end else if (busy_q && !check_q) begin
      busy_q <= 1'b0;
      done_q <= 1'b1;
    end
  end

  // READ CHECK
  // The macro output is compared only in the cycle after a read, because an
  // idle cycle leaves it undefined.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q  <= 1'b0;
      expect_q <= 1'b0;
      fail_a_q <= 1'b0;
      fail_b_q <= 1'b0;
    end else begin
      check_q  <= issue_read;
      expect_q <= read_value;
      if (start) begin
        fail_a_q <= 1'b0;
        fail_b_q <= 1'b0;
      end else if (check_q) begin
        if (rdata_a != {64{expect_q}}) begin
          fail_a_q <= 1'b1;
        end
        if (rdata_b != {64{expect_q}}) begin
          fail_b_q <= 1'b1;
        end
      end
    end
  end

  assign busy   = busy_q;
  assign done   = done_q;
  assign fail_a = fail_a_q;
  assign fail_b = fail_b_q;

endmodule
