// Match tile on VDD_TRIG: the netlist behind a supply switch.
module dtf_tile (
  `include "dtf_tile_ports.vh"
);

  wire          powered = power_down_tb.vdd_trig;
  wire [31:0]   core_hub_west_out;
  wire [31:0]   core_hub_west_en;
  wire [31:0]   core_hub_east_out;
  wire [31:0]   core_hub_east_en;
  wire          core_ring_out_valid;
  wire          core_ring_out_frame;
  wire [7:0]    core_ring_out_data;
  wire [7:0]    core_cond;
  wire [7:0]    core_scan_out;

  dtf_tile_core u_core (
    .fab_clk        (fab_clk & powered),
    .tile_rst_n     (tile_rst_n),
    .core_tap       (core_tap),
    .uncore_tap     (uncore_tap),
    .hub_west_in    (hub_west_in),
    .hub_east_in    (hub_east_in),
    .hub_west_out   (core_hub_west_out),
    .hub_west_en    (core_hub_west_en),
    .hub_east_out   (core_hub_east_out),
    .hub_east_en    (core_hub_east_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (core_ring_out_valid),
    .ring_out_frame (core_ring_out_frame),
    .ring_out_data  (core_ring_out_data),
    .cond           (core_cond),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (core_scan_out)
  );

  // OUTPUTS WITH THE SUPPLY OFF
  assign hub_west_out   = powered ? core_hub_west_out : 32'bx;
  assign hub_west_en    = powered ? core_hub_west_en : 32'bx;
  assign hub_east_out   = powered ? core_hub_east_out : 32'bx;
  assign hub_east_en    = powered ? core_hub_east_en : 32'bx;
  assign ring_out_valid = powered ? core_ring_out_valid : 1'bx;
  assign ring_out_frame = powered ? core_ring_out_frame : 1'bx;
  assign ring_out_data  = powered ? core_ring_out_data : 8'bx;
  assign cond           = powered ? core_cond : 8'bx;
  assign scan_out       = powered ? core_scan_out : 8'bx;

  // UNKNOWN OUTPUTS ONCE OUT OF RESET
  // Counted from the first clock edge with the tile reset released, since
  // every register, configuration included, must be known by then.
  reg     released = 1'b0;
  integer unknown_samples = 0;

  always @(posedge fab_clk) begin
    if (!powered)
      released <= 1'b0;
    else if (tile_rst_n === 1'b1)
      released <= 1'b1;
  end

  always @(negedge fab_clk) begin
    if (released && powered
        && (^{core_hub_west_out, core_hub_west_en, core_hub_east_out, core_hub_east_en,
              core_ring_out_valid, core_ring_out_frame, core_ring_out_data, core_cond}) === 1'bx)
      unknown_samples = unknown_samples + 1;
  end

endmodule
