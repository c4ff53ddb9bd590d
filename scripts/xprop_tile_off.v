// Unpowered match tile: every output unknown.
module dtf_tile (
  input         fab_clk,
  input         tile_rst_n,
  input  [63:0] core_tap,
  input  [63:0] uncore_tap,
  input  [31:0] hub_west_in,
  input  [31:0] hub_east_in,
  output [31:0] hub_west_out,
  output [31:0] hub_west_en,
  output [31:0] hub_east_out,
  output [31:0] hub_east_en,
  input         ring_in_valid,
  input         ring_in_frame,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output        ring_out_frame,
  output [7:0]  ring_out_data,
  output [7:0]  cond,
  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  assign hub_west_out   = 32'bx;
  assign hub_west_en    = 32'bx;
  assign hub_east_out   = 32'bx;
  assign hub_east_en    = 32'bx;
  assign ring_out_valid = 1'bx;
  assign ring_out_frame = 1'bx;
  assign ring_out_data  = 8'bx;
  assign cond           = 8'bx;
  assign scan_out       = 8'bx;

endmodule
