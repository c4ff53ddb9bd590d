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

  // LANE SELECT
  // The same two-level one-hot select as the crossbar: the low nibble picks a
  // tap within each group of 16 and the high bits pick the group.
  localparam int GROUPS = TAPS / 16;

  logic [LANES-1:0] pick;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0]       low_hot;
    logic [GROUPS-1:0] high_hot;
    logic [GROUPS-1:0] group_pick;

    assign low_hot  = 16'd1 << lane_select[l][3:0];
    assign high_hot = GROUPS'(1) << lane_select[l][6:4];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_pick[g] = |(tap[16 * g +: 16] & low_hot);
    end

    assign pick[l] = |(group_pick & high_hot);
  end

  // LANE DRIVERS
  always_ff @(posedge clk) begin
    east_out <= pick;
    west_out <= pick;
  end

  assign east_drive = east_enable;
  assign west_drive = west_enable;

  // HUB INPUT REGISTER
  always_ff @(posedge clk) begin
    hub_in <= (east_in & source_east) | (west_in & ~source_east);
  end

endmodule
