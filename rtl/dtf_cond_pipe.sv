// Condition transport from the tiles to the west end in two register stages.
module dtf_cond_pipe (
  input  logic        clk,
  input  logic        rst_n,          // west end
  input  logic [7:0]  position_rst_n, // beside each tile
  input  logic [63:0] cond_tiles,  // bit 8t+c is condition c of tile t, E4
  output logic [63:0] cond_west    // E6
);

  logic [63:0] stage1_q;           // in the channel beside each tile
  logic [63:0] stage2_q;           // at the west end

  for (genvar t = 0; t < 8; t++) begin : g_stage1
    always_ff @(posedge clk) begin
      if (!position_rst_n[t]) begin
        stage1_q[8*t +: 8] <= '0;
      end else begin
        stage1_q[8*t +: 8] <= cond_tiles[8*t +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_q <= '0;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign cond_west = stage2_q;

endmodule
