// Hub port: lane drivers onto both links and the hub input register.
module dtf_hub_port #(
  parameter int TAPS  = 128,
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic [TAPS-1:0]       tap,
  input  logic [LANES-1:0][6:0] lane_select,
  input  logic [LANES-1:0]      east_enable,
  input  logic [LANES-1:0]      west_enable,
  input  logic [LANES-1:0]      source_east,
  input  logic [LANES-1:0]      west_in,
  input  logic [LANES-1:0]      east_in,
  output logic [LANES-1:0]      west_out,
  output logic [LANES-1:0]      west_drive,
  output logic [LANES-1:0]      east_out,
  output logic [LANES-1:0]      east_drive,
  output logic [LANES-1:0]      hub_in
);

  // LANE DRIVERS
  // Each edge gets its own copy of the lane register, so neither output
  // register has to reach across the tile.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      east_out[l] <= tap[lane_select[l]];
      west_out[l] <= tap[lane_select[l]];
    end
  end

  assign east_drive = east_enable;
  assign west_drive = west_enable;

  // HUB INPUT REGISTER
  always_ff @(posedge clk) begin
    hub_in <= (east_in & source_east) | (west_in & ~source_east);
  end

endmodule
