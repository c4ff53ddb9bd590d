// Match tile of the defect-detection fabric.
module dtf_tile #(
  parameter int PTERMS = dtf_pkg::PTERMS
) (
  input  logic        fab_clk,
  input  logic        tile_rst_n,
  input  logic [63:0] core_tap,
  input  logic [63:0] uncore_tap,
  input  logic [31:0] hub_west_in,
  input  logic [31:0] hub_east_in,
  output logic [31:0] hub_west_out,
  output logic [31:0] hub_west_en,
  output logic [31:0] hub_east_out,
  output logic [31:0] hub_east_en,
  input  logic        ring_in_valid,
  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data,
  output logic [7:0]  cond,
  input  logic        scan_en,
  // Scan insertion connects these, so the RTL leaves them unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int TAPS    = 128;
  localparam int LANES   = 32;
  localparam int SOURCES = TAPS + LANES;
  localparam int INPUTS  = 48;

  logic [TAPS-1:0]           tap;
  logic [LANES-1:0]          hub_in;
  logic [SOURCES-1:0]        snapshot;
  logic [INPUTS-1:0]         selection;
  logic [7:0]                match;

  logic [15:0]               reg_address;
  logic                      reg_write;
  logic [7:0]                reg_write_data;
  logic [7:0]                reg_read_data;

  logic [SOURCES-1:0][2:0]   delay;
  logic [INPUTS-1:0][7:0]    source_select;
  logic [PTERMS-1:0][47:0]   care;
  logic [PTERMS-1:0][47:0]   value;
  logic [7:0][PTERMS-1:0]    or_plane;
  logic [3:0]                order;
  logic [3:0]                retry;
  logic [3:0][7:0]           window;
  logic [3:0][7:0]           retry_length;
  logic [LANES-1:0][6:0]     lane_select;
  logic [LANES-1:0]          east_enable;
  logic [LANES-1:0]          west_enable;
  logic [LANES-1:0]          source_east;

  // TAP REGISTERS
  always_ff @(posedge fab_clk) begin
    tap <= {uncore_tap, core_tap};
  end

  // HUB PORT
  dtf_hub_port #(
    .TAPS  (TAPS),
    .LANES (LANES)
  ) u_hub_port (
    .clk         (fab_clk),
    .tap         (tap),
    .lane_select (lane_select),
    .east_enable (east_enable),
    .west_enable (west_enable),
    .source_east (source_east),
    .west_in     (hub_west_in),
    .east_in     (hub_east_in),
    .west_out    (hub_west_out),
    .west_drive  (hub_west_en),
    .east_out    (hub_east_out),
    .east_drive  (hub_east_en),
    .hub_in      (hub_in)
  );

  // DELAY COMPENSATION
  dtf_delay_line #(
    .SOURCES (SOURCES)
  ) u_delay_line (
    .clk      (fab_clk),
    .source   ({hub_in, tap}),
    .delay    (delay),
    .snapshot (snapshot)
  );

  // SELECTION CROSSBAR
  dtf_crossbar #(
    .SOURCES (SOURCES),
    .INPUTS  (INPUTS)
  ) u_crossbar (
    .clk           (fab_clk),
    .snapshot      (snapshot),
    .source_select (source_select),
    .selection     (selection)
  );

  // LOGIC ARRAY
  dtf_match_array #(
    .PTERMS (PTERMS),
    .INPUTS (INPUTS)
  ) u_match_array (
    .selection (selection),
    .care      (care),
    .value     (value),
    .or_plane  (or_plane),
    .match     (match)
  );

  // SEQUENCERS
  for (genvar s = 0; s < 4; s++) begin : g_sequencer
    dtf_sequencer u_sequencer (
      .clk            (fab_clk),
      .rst_n          (tile_rst_n),
      .match_a        (match[2 * s]),
      .match_b        (match[2 * s + 1]),
      .order          (order[s]),
      .retry          (retry[s]),
      .window         (window[s]),
      .retry_length   (retry_length[s]),
      .cond_primary   (cond[2 * s]),
      .cond_secondary (cond[2 * s + 1])
    );
  end

  // RING STOP
  dtf_ring_stop u_ring_stop (
    .clk        (fab_clk),
    .rst_n      (tile_rst_n),
    .in_valid   (ring_in_valid),
    .in_frame   (ring_in_frame),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_frame  (ring_out_frame),
    .out_data   (ring_out_data),
    .address    (reg_address),
    .write      (reg_write),
    .write_data (reg_write_data),
    .read_data  (reg_read_data)
  );

  // CONFIGURATION
  dtf_tile_regs #(
    .PTERMS (PTERMS)
  ) u_tile_regs (
    .clk           (fab_clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .address       (reg_address),
    .write         (reg_write),
    .write_data    (reg_write_data),
    .read_data     (reg_read_data),
    .cond          (cond),
    .delay         (delay),
    .source_select (source_select),
    .care          (care),
    .value         (value),
    .or_plane      (or_plane),
    .order         (order),
    .retry         (retry),
    .window        (window),
    .retry_length  (retry_length),
    .lane_select   (lane_select),
    .east_enable   (east_enable),
    .west_enable   (west_enable),
    .source_east   (source_east)
  );

  // SCAN
  // Tied off until scan insertion replaces the ties with the chain ends.
  assign scan_out = '0;

endmodule
