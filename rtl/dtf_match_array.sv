// Programmable logic array of masked product terms and its OR plane.
module dtf_match_array #(
  parameter int PTERMS = dtf_pkg::PTERMS,
  parameter int INPUTS = 48,
  parameter int ROWS   = 8
) (
  input  logic [INPUTS-1:0]             selection,
  input  logic [PTERMS-1:0][INPUTS-1:0] care,
  input  logic [PTERMS-1:0][INPUTS-1:0] value,
  input  logic [ROWS-1:0][PTERMS-1:0]   or_plane,
  output logic [ROWS-1:0]               match
);

  logic [PTERMS-1:0] term;

  // PRODUCT TERMS
  for (genvar j = 0; j < PTERMS; j++) begin : g_term
    assign term[j] = ~|(care[j] & (selection ^ value[j]));
  end

  // OR PLANE
  for (genvar k = 0; k < ROWS; k++) begin : g_row
    assign match[k] = |(or_plane[k] & term);
  end

endmodule
