// Eastbound and westbound hub links along the tile row.
module dtf_hub_link (
  input  logic             clk,
  input  logic [1:0]       channel_rst_n,   // channels 2|3 and 5|6
  // Tile 7 has no tile to its east, so its eastbound drive ends here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][31:0] east_out,   // hub_east_out of each tile, clamped
  input  logic [7:0][31:0] east_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0][31:0] west_out,   // hub_west_out of each tile, clamped
  input  logic [7:0][31:0] west_en,
  output logic [7:0][31:0] west_in,    // eastbound value before tile t
  output logic [7:0][31:0] east_in,    // westbound value before tile t
  output logic [31:0]      west_end    // westbound value after tile 0
);

  logic [6:0][31:0] east_after;
  logic [7:0][31:0] west_after;
  logic [31:0]      east_stage_2_3_q;
  logic [31:0]      east_stage_5_6_q;
  logic [31:0]      west_stage_2_3_q;
  logic [31:0]      west_stage_5_6_q;

  // A tile replaces the lanes it drives and passes the rest.
  function automatic logic [31:0] lane_mux(
    input logic [31:0] drive,
    input logic [31:0] enable,
    input logic [31:0] pass
  );
    lane_mux = (drive & enable) | (pass & ~enable);
  endfunction

  // EASTBOUND LINK
  assign west_in[0] = '0;
  assign west_in[1] = east_after[0];
  assign west_in[2] = east_after[1];
  assign west_in[3] = east_stage_2_3_q;
  assign west_in[4] = east_after[3];
  assign west_in[5] = east_after[4];
  assign west_in[6] = east_stage_5_6_q;
  assign west_in[7] = east_after[6];

  assign east_after[0] = lane_mux(east_out[0], east_en[0], 32'd0);
  assign east_after[1] = lane_mux(east_out[1], east_en[1], east_after[0]);
  assign east_after[2] = lane_mux(east_out[2], east_en[2], east_after[1]);
  assign east_after[3] = lane_mux(east_out[3], east_en[3], east_stage_2_3_q);
  assign east_after[4] = lane_mux(east_out[4], east_en[4], east_after[3]);
  assign east_after[5] = lane_mux(east_out[5], east_en[5], east_after[4]);
  assign east_after[6] = lane_mux(east_out[6], east_en[6], east_stage_5_6_q);

  // WESTBOUND LINK
  assign east_in[7] = '0;
  assign east_in[6] = west_after[7];
  assign east_in[5] = west_stage_5_6_q;
  assign east_in[4] = west_after[5];
  assign east_in[3] = west_after[4];
  assign east_in[2] = west_stage_2_3_q;
  assign east_in[1] = west_after[2];
  assign east_in[0] = west_after[1];

  assign west_after[0] = lane_mux(west_out[0], west_en[0], west_after[1]);
  assign west_after[1] = lane_mux(west_out[1], west_en[1], west_after[2]);
  assign west_after[2] = lane_mux(west_out[2], west_en[2], west_stage_2_3_q);
  assign west_after[3] = lane_mux(west_out[3], west_en[3], west_after[4]);
  assign west_after[4] = lane_mux(west_out[4], west_en[4], west_after[5]);
  assign west_after[5] = lane_mux(west_out[5], west_en[5], west_stage_5_6_q);
  assign west_after[6] = lane_mux(west_out[6], west_en[6], west_after[7]);
  assign west_after[7] = lane_mux(west_out[7], west_en[7], 32'd0);

  assign west_end = west_after[0];

  // LINK REGISTERS
  // They stand in the channels between tiles 2 and 3 and between 5 and 6.
  always_ff @(posedge clk) begin
    if (!channel_rst_n[0]) begin
      east_stage_2_3_q <= '0;
      west_stage_2_3_q <= '0;
    end else begin
      east_stage_2_3_q <= east_after[2];
      west_stage_2_3_q <= west_after[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!channel_rst_n[1]) begin
      east_stage_5_6_q <= '0;
      west_stage_5_6_q <= '0;
    end else begin
      east_stage_5_6_q <= east_after[5];
      west_stage_5_6_q <= west_after[6];
    end
  end

endmodule
