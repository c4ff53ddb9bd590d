// Integrated clock gate, the only place the kit's ICG cell is instantiated.
module dtf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, so that shift reaches every register
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
