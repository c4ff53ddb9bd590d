// Recovery register with the flush request, sticky match bits and their enables.
module dtf_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cond,            // E6, bit 8t+c
  input  logic [7:0]  enable_write,    // one strobe per tile
  input  logic [63:0] sticky_clear,    // write-1-to-clear mask
  input  logic [7:0]  write_data,
  output logic [63:0] enable,
  output logic [63:0] sticky,
  output logic        flush_req
);

  logic [63:0] enable_q;
  logic [63:0] sticky_q;
  logic        flush_q;
  logic [63:0] enabled_match;

  assign enabled_match = cond & enable_q;

  // ENABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (enable_write[t]) begin
          enable_q[8*t +: 8] <= write_data;
        end
      end
    end
  end

  // STICKY BITS AND FLUSH
  // A match in the same cycle as a clear keeps the bit set, so no match is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_q <= '0;
      flush_q  <= 1'b0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | enabled_match;
      flush_q  <= |enabled_match;
    end
  end

  assign enable    = enable_q;
  assign sticky    = sticky_q;
  assign flush_req = flush_q;

endmodule
