// Selection crossbar from the snapshot sources onto the match inputs.
module dtf_crossbar #(
  parameter int SOURCES = 160,
  parameter int INPUTS  = 48
) (
  input  logic                   clk,
  input  logic [SOURCES-1:0]     snapshot,
  input  logic [INPUTS-1:0][7:0] source_select,
  output logic [INPUTS-1:0]      selection
);

  // Each select is split into two one-hot fields: the low nibble picks a
  // source within every group of 16 and the high nibble picks the group.
  // This maps to two shallow AND-OR levels instead of an eight-deep mux
  // tree. A select of 160 or more shifts the group bit out, so it gives 0.
  localparam int GROUPS = SOURCES / 16;

  logic [INPUTS-1:0] pick;

  // SOURCE SELECT
  for (genvar m = 0; m < INPUTS; m++) begin : g_input
    logic [15:0]       low_hot;
    logic [GROUPS-1:0] high_hot;
    logic [GROUPS-1:0] group_pick;

    assign low_hot  = 16'd1 << source_select[m][3:0];
    assign high_hot = GROUPS'(1) << source_select[m][7:4];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_pick[g] = |(snapshot[16 * g +: 16] & low_hot);
    end

    assign pick[m] = |(group_pick & high_hot);
  end

  // SELECTION REGISTER
  always_ff @(posedge clk) begin
    selection <= pick;
  end

endmodule
