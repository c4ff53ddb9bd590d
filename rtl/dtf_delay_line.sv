// Per-source delay compensation ahead of the snapshot register.
module dtf_delay_line #(
  parameter int SOURCES = 160,
  parameter int STAGES  = 7
) (
  input  logic                   clk,
  input  logic [SOURCES-1:0]     source,
  input  logic [SOURCES-1:0][2:0] delay,
  output logic [SOURCES-1:0]     snapshot
);

  logic [SOURCES-1:0][STAGES-1:0] stage;   // bit n holds the source n+1 cycles back
  logic [SOURCES-1:0][STAGES:0]   line;

  // SHIFT REGISTERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      stage[i] <= {stage[i][STAGES-2:0], source[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      line[i] = {stage[i], source[i]};
    end
  end

  // SNAPSHOT REGISTER
  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      snapshot[i] <= line[i][delay[i]];
    end
  end

endmodule
