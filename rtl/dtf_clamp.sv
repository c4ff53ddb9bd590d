// Isolation clamp that forces a powered-down tile's outputs to 0.
module dtf_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             isolate,    // 1 while the tile may be unpowered
  input  logic [WIDTH-1:0] tile_bits,
  output logic [WIDTH-1:0] clamped_bits
);

  assign clamped_bits = tile_bits & {WIDTH{!isolate}};

endmodule
