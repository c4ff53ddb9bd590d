// Programmable logic array of masked product terms and its OR plane.
module dtf_match_array #(
  parameter int PTERMS = 16,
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
  always_comb begin
    for (int j = 0; j < PTERMS; j++) begin
      term[j] = ~|(care[j] & (selection ^ value[j]));
    end
  end

  // OR PLANE
  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      match[k] = |(or_plane[k] & term);
    end
  end

endmodule
