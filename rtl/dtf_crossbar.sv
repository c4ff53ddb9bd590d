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

  // Select values past the last source land on the zero padding, so the
  // out-of-range rule costs no compare and the tree stays a plain 256:1 index.
  logic [255:0] padded;

  assign padded = {{(256 - SOURCES){1'b0}}, snapshot};

  // SELECTION REGISTER
  always_ff @(posedge clk) begin
    for (int m = 0; m < INPUTS; m++) begin
      selection[m] <= padded[source_select[m]];
    end
  end

endmodule
