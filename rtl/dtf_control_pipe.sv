// Power and reset controls carried along the strip, one stage per tile position.
module dtf_control_pipe #(
  parameter int POSITIONS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,          // synchronized fab_clk reset of the west end
  input  logic                 tile_isolate,
  input  logic                 ring_bypass,
  input  logic                 tile_clock_enable,
  input  logic                 tile_rst_n,
  input  logic                 scan_mode,
  output logic [POSITIONS-1:0] position_rst_n,
  output logic [POSITIONS-1:0] position_isolate,
  output logic [POSITIONS-1:0] position_bypass,
  output logic [POSITIONS-1:0] position_clock_enable,
  output logic [POSITIONS-1:0] position_tile_rst_n
);

  // These registers carry the reset itself, so they have none. Every stage
  // holds the sequencer's values of one cycle earlier, and a reset of at
  // least two cycles reaches every position in the same order as at the
  // west end, one cycle later for each position.
  logic [POSITIONS-1:0] rst_n_q;
  logic [POSITIONS-1:0] isolate_q;
  logic [POSITIONS-1:0] bypass_q;
  logic [POSITIONS-1:0] clock_enable_q;
  logic [POSITIONS-1:0] tile_rst_n_q;

  // STAGES
  always_ff @(posedge clk) begin
    rst_n_q        <= {rst_n_q[POSITIONS-2:0], rst_n};
    isolate_q      <= {isolate_q[POSITIONS-2:0], tile_isolate};
    bypass_q       <= {bypass_q[POSITIONS-2:0], ring_bypass};
    clock_enable_q <= {clock_enable_q[POSITIONS-2:0], tile_clock_enable};
    tile_rst_n_q   <= {tile_rst_n_q[POSITIONS-2:0], tile_rst_n};
  end

  // OUTPUTS
  // The isolation stages are in the scan chains, so scan mode opens the
  // clamps after the last stage rather than at the sequencer.
  assign position_rst_n        = rst_n_q;
  assign position_isolate      = isolate_q & {POSITIONS{!scan_mode}};
  assign position_bypass       = bypass_q;
  assign position_clock_enable = clock_enable_q;
  assign position_tile_rst_n   = tile_rst_n_q;

endmodule
