// Per-source delay compensation ahead of the snapshot register.
module dtf_delay_line #(
  parameter int SOURCES = 160,
  parameter int STAGES  = 7
) (
  input  logic                    clk,
  input  logic [SOURCES-1:0]      source,
  input  logic [SOURCES-1:0][2:0] delay,
  output logic [SOURCES-1:0]      snapshot
);

  for (genvar i = 0; i < SOURCES; i++) begin : g_source
    logic [STAGES-1:0] stage;   // bit n holds the source n+1 cycles back
    logic [STAGES:0]   line;
    logic              sample;

    // SHIFT REGISTER
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], source[i]};
    end

    assign line = {stage, source[i]};

    // SNAPSHOT REGISTER
    always_ff @(posedge clk) begin
      sample <= line[delay[i]];
    end

    assign snapshot[i] = sample;
  end

endmodule
