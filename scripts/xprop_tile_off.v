// Unpowered match tile: every output unknown.
module dtf_tile (
  `include "dtf_tile_ports.vh"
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
