  localparam real FAB_HALF  = 0.588;
  localparam real RING_HALF = 2.5;

  logic         fab_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [511:0] core_tap = '0;
  logic [511:0] uncore_tap = '0;
  logic         cap_ready = 1'b1;
  logic [7:0]   ring_rx_data = '0;
  logic         ring_rx_frame = 1'b0;
  logic         trig_pwr_good = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;

  wire          flush_req;
  wire  [63:0]  cap_data;
  wire          cap_valid;
  wire          cap_last;
  wire  [7:0]   ring_tx_data;
  wire          ring_tx_frame;
  wire          trig_pwr_req;
  wire  [8:0]   scan_out;

  dtf_top dut (
    .fab_clk       (fab_clk),
    .ring_clk      (ring_clk),
    .fab_rst_n     (fab_rst_n),
    .ring_rst_n    (ring_rst_n),
    .core_tap      (core_tap),
    .uncore_tap    (uncore_tap),
    .flush_req     (flush_req),
    .cap_data      (cap_data),
    .cap_valid     (cap_valid),
    .cap_last      (cap_last),
    .cap_ready     (cap_ready),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_frame (ring_rx_frame),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_frame (ring_tx_frame),
    .trig_pwr_req  (trig_pwr_req),
    .trig_pwr_good (trig_pwr_good),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(FAB_HALF) fab_clk = ~fab_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;
