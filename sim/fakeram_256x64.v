// Simulation model of the fakeram_256x64 macro with a plain write.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  reg        stuck;                // bit 0 of word 255 reads 1

  // A testbench run with +sram_stuck gives every instance one stuck-at-1
  // cell, so that the memory BIST has a fault to report.
  initial stuck = $test$plusargs("sram_stuck");

  // Idle cycles give an unknown word, as the kit's model does, so that a
  // design that uses the output without a read shows it in four-state runs.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in] | {63'd0, stuck && addr_in == 8'd255};
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
