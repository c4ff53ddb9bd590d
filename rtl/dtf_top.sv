// Always-on top of the defect-detection fabric.
module dtf_top (
  input  logic         fab_clk,
  input  logic         ring_clk,
  input  logic         fab_rst_n,
  input  logic         ring_rst_n,
  input  logic [511:0] core_tap,
  input  logic [511:0] uncore_tap,
  output logic         flush_req,
  output logic [63:0]  cap_data,
  output logic         cap_valid,
  output logic         cap_last,
  input  logic         cap_ready,
  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_frame,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_frame,
  output logic         trig_pwr_req,
  input  logic         trig_pwr_good,
  input  logic         scan_en,
  input  logic         scan_mode,
  // The flow inserts the top's own scan segments and joins them to these.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // Product terms of dtf_tile as built with its default parameter. The tile
  // is instantiated without an override, so this value must follow it.
  localparam int PTERMS = dtf_pkg::PTERMS;

  localparam int CLAMP_WIDTH = 8 + 4 * 32 + 10 + 8;

  // RESET SYNCHRONIZERS
  logic fab_rst_sync_n;
  logic ring_rst_sync_n;

  dtf_sync u_fab_reset_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (fab_rst_n),
    .q     (fab_rst_sync_n)
  );

  dtf_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_sync_n)
  );

  // POWER-STATE SEQUENCER
  logic pwr_on;
  logic tile_isolate;
  logic ring_bypass;
  logic tile_clock_enable;
  logic tile_rst_n;
  logic quiesce;
  logic ring_idle;
  logic pwr_status_on;
  logic pwr_busy;
  logic pwr_good;
  logic pwr_fault;

  dtf_power_seq u_power_seq (
    .clk               (fab_clk),
    .rst_n             (fab_rst_sync_n),
    .scan_mode         (scan_mode),
    .pwr_on            (pwr_on),
    .trig_pwr_good     (trig_pwr_good),
    .ring_idle         (ring_idle),
    .trig_pwr_req      (trig_pwr_req),
    .tile_isolate      (tile_isolate),
    .ring_bypass       (ring_bypass),
    .tile_clock_enable (tile_clock_enable),
    .tile_rst_n        (tile_rst_n),
    .quiesce           (quiesce),
    .status_on         (pwr_status_on),
    .status_busy       (pwr_busy),
    .status_good       (pwr_good),
    .fault             (pwr_fault)
  );

  // CONTROL PIPELINE
  // The sequencer and the reset synchronizer sit at the west end, up to a
  // millimetre from the last tile, so their controls reach each position
  // through one register stage per position.
  logic [7:0] position_rst_n;
  logic [7:0] position_isolate;
  logic [7:0] position_bypass;
  logic [7:0] position_clock_enable;
  logic [7:0] position_tile_rst_n;

  dtf_control_pipe u_control_pipe (
    .clk                   (fab_clk),
    .rst_n                 (fab_rst_sync_n),
    .tile_isolate          (tile_isolate),
    .ring_bypass           (ring_bypass),
    .tile_clock_enable     (tile_clock_enable),
    .tile_rst_n            (tile_rst_n),
    .scan_mode             (scan_mode),
    .position_rst_n        (position_rst_n),
    .position_isolate      (position_isolate),
    .position_bypass       (position_bypass),
    .position_clock_enable (position_clock_enable),
    .position_tile_rst_n   (position_tile_rst_n)
  );

  // TILE SIGNALS
  logic [7:0]       tile_clk;
  logic [7:0][7:0]  tile_cond;
  logic [7:0][31:0] tile_hub_west_out;
  logic [7:0][31:0] tile_hub_west_en;
  logic [7:0][31:0] tile_hub_east_out;
  logic [7:0][31:0] tile_hub_east_en;
  logic [7:0]       tile_ring_out_valid;
  logic [7:0]       tile_ring_out_frame;
  logic [7:0][7:0]  tile_ring_out_data;
  logic [7:0][7:0]  tile_scan_in;
  logic [7:0][7:0]  tile_scan_out;

  logic [7:0][7:0]  cond_clamped;
  logic [7:0][31:0] hub_west_out;
  logic [7:0][31:0] hub_west_en;
  logic [7:0][31:0] hub_east_out;
  logic [7:0][31:0] hub_east_en;
  logic [7:0]       ring_out_valid;
  logic [7:0]       ring_out_frame;
  logic [7:0][7:0]  ring_out_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][7:0]  scan_out_clamped;   // tile 7's chain ends go to the flow's stitching
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0][31:0] hub_west_in;
  logic [7:0][31:0] hub_east_in;
  logic [7:0]       ring_in_valid;
  logic [7:0]       ring_in_frame;
  logic [7:0][7:0]  ring_in_data;

  // CLOCK GATES AND CLAMPS
  for (genvar t = 0; t < 8; t++) begin : gen_position
    dtf_clock_gate u_clock_gate (
      .clk         (fab_clk),
      .enable      (position_clock_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[t])
    );

    dtf_clamp #(
      .WIDTH (CLAMP_WIDTH)
    ) u_clamp (
      .isolate      (position_isolate[t]),
      .tile_bits    ({tile_cond[t], tile_hub_west_out[t], tile_hub_west_en[t],
                      tile_hub_east_out[t], tile_hub_east_en[t], tile_ring_out_valid[t],
                      tile_ring_out_frame[t], tile_ring_out_data[t], tile_scan_out[t]}),
      .clamped_bits ({cond_clamped[t], hub_west_out[t], hub_west_en[t],
                      hub_east_out[t], hub_east_en[t], ring_out_valid[t],
                      ring_out_frame[t], ring_out_data[t], scan_out_clamped[t]})
    );
  end

  // SCAN STITCHING
  // Chain c enters tile 0 from the top's own segment, which the flow inserts.
  assign tile_scan_in[0] = '0;
  assign tile_scan_in[1] = scan_out_clamped[0];
  assign tile_scan_in[2] = scan_out_clamped[1];
  assign tile_scan_in[3] = scan_out_clamped[2];
  assign tile_scan_in[4] = scan_out_clamped[3];
  assign tile_scan_in[5] = scan_out_clamped[4];
  assign tile_scan_in[6] = scan_out_clamped[5];
  assign tile_scan_in[7] = scan_out_clamped[6];
  assign scan_out        = '0;

  // MATCH TILES
  dtf_tile u_tile_0 (
    .fab_clk        (tile_clk[0]),
    .tile_rst_n     (position_tile_rst_n[0]),
    .core_tap       (core_tap[63:0]),
    .uncore_tap     (uncore_tap[63:0]),
    .hub_west_in    (hub_west_in[0]),
    .hub_east_in    (hub_east_in[0]),
    .hub_west_out   (tile_hub_west_out[0]),
    .hub_west_en    (tile_hub_west_en[0]),
    .hub_east_out   (tile_hub_east_out[0]),
    .hub_east_en    (tile_hub_east_en[0]),
    .ring_in_valid  (ring_in_valid[0]),
    .ring_in_frame  (ring_in_frame[0]),
    .ring_in_data   (ring_in_data[0]),
    .ring_out_valid (tile_ring_out_valid[0]),
    .ring_out_frame (tile_ring_out_frame[0]),
    .ring_out_data  (tile_ring_out_data[0]),
    .cond           (tile_cond[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[0]),
    .scan_out       (tile_scan_out[0])
  );

  dtf_tile u_tile_1 (
    .fab_clk        (tile_clk[1]),
    .tile_rst_n     (position_tile_rst_n[1]),
    .core_tap       (core_tap[127:64]),
    .uncore_tap     (uncore_tap[127:64]),
    .hub_west_in    (hub_west_in[1]),
    .hub_east_in    (hub_east_in[1]),
    .hub_west_out   (tile_hub_west_out[1]),
    .hub_west_en    (tile_hub_west_en[1]),
    .hub_east_out   (tile_hub_east_out[1]),
    .hub_east_en    (tile_hub_east_en[1]),
    .ring_in_valid  (ring_in_valid[1]),
    .ring_in_frame  (ring_in_frame[1]),
    .ring_in_data   (ring_in_data[1]),
    .ring_out_valid (tile_ring_out_valid[1]),
    .ring_out_frame (tile_ring_out_frame[1]),
    .ring_out_data  (tile_ring_out_data[1]),
    .cond           (tile_cond[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[1]),
    .scan_out       (tile_scan_out[1])
  );

  dtf_tile u_tile_2 (
    .fab_clk        (tile_clk[2]),
    .tile_rst_n     (position_tile_rst_n[2]),
    .core_tap       (core_tap[191:128]),
    .uncore_tap     (uncore_tap[191:128]),
    .hub_west_in    (hub_west_in[2]),
    .hub_east_in    (hub_east_in[2]),
    .hub_west_out   (tile_hub_west_out[2]),
    .hub_west_en    (tile_hub_west_en[2]),
    .hub_east_out   (tile_hub_east_out[2]),
    .hub_east_en    (tile_hub_east_en[2]),
    .ring_in_valid  (ring_in_valid[2]),
    .ring_in_frame  (ring_in_frame[2]),
    .ring_in_data   (ring_in_data[2]),
    .ring_out_valid (tile_ring_out_valid[2]),
    .ring_out_frame (tile_ring_out_frame[2]),
    .ring_out_data  (tile_ring_out_data[2]),
    .cond           (tile_cond[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[2]),
    .scan_out       (tile_scan_out[2])
  );

  dtf_tile u_tile_3 (
    .fab_clk        (tile_clk[3]),
    .tile_rst_n     (position_tile_rst_n[3]),
    .core_tap       (core_tap[255:192]),
    .uncore_tap     (uncore_tap[255:192]),
    .hub_west_in    (hub_west_in[3]),
    .hub_east_in    (hub_east_in[3]),
    .hub_west_out   (tile_hub_west_out[3]),
    .hub_west_en    (tile_hub_west_en[3]),
    .hub_east_out   (tile_hub_east_out[3]),
    .hub_east_en    (tile_hub_east_en[3]),
    .ring_in_valid  (ring_in_valid[3]),
    .ring_in_frame  (ring_in_frame[3]),
    .ring_in_data   (ring_in_data[3]),
    .ring_out_valid (tile_ring_out_valid[3]),
    .ring_out_frame (tile_ring_out_frame[3]),
    .ring_out_data  (tile_ring_out_data[3]),
    .cond           (tile_cond[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[3]),
    .scan_out       (tile_scan_out[3])
  );

  dtf_tile u_tile_4 (
    .fab_clk        (tile_clk[4]),
    .tile_rst_n     (position_tile_rst_n[4]),
    .core_tap       (core_tap[319:256]),
    .uncore_tap     (uncore_tap[319:256]),
    .hub_west_in    (hub_west_in[4]),
    .hub_east_in    (hub_east_in[4]),
    .hub_west_out   (tile_hub_west_out[4]),
    .hub_west_en    (tile_hub_west_en[4]),
    .hub_east_out   (tile_hub_east_out[4]),
    .hub_east_en    (tile_hub_east_en[4]),
    .ring_in_valid  (ring_in_valid[4]),
    .ring_in_frame  (ring_in_frame[4]),
    .ring_in_data   (ring_in_data[4]),
    .ring_out_valid (tile_ring_out_valid[4]),
    .ring_out_frame (tile_ring_out_frame[4]),
    .ring_out_data  (tile_ring_out_data[4]),
    .cond           (tile_cond[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[4]),
    .scan_out       (tile_scan_out[4])
  );

  dtf_tile u_tile_5 (
    .fab_clk        (tile_clk[5]),
    .tile_rst_n     (position_tile_rst_n[5]),
    .core_tap       (core_tap[383:320]),
    .uncore_tap     (uncore_tap[383:320]),
    .hub_west_in    (hub_west_in[5]),
    .hub_east_in    (hub_east_in[5]),
    .hub_west_out   (tile_hub_west_out[5]),
    .hub_west_en    (tile_hub_west_en[5]),
    .hub_east_out   (tile_hub_east_out[5]),
    .hub_east_en    (tile_hub_east_en[5]),
    .ring_in_valid  (ring_in_valid[5]),
    .ring_in_frame  (ring_in_frame[5]),
    .ring_in_data   (ring_in_data[5]),
    .ring_out_valid (tile_ring_out_valid[5]),
    .ring_out_frame (tile_ring_out_frame[5]),
    .ring_out_data  (tile_ring_out_data[5]),
    .cond           (tile_cond[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[5]),
    .scan_out       (tile_scan_out[5])
  );

  dtf_tile u_tile_6 (
    .fab_clk        (tile_clk[6]),
    .tile_rst_n     (position_tile_rst_n[6]),
    .core_tap       (core_tap[447:384]),
    .uncore_tap     (uncore_tap[447:384]),
    .hub_west_in    (hub_west_in[6]),
    .hub_east_in    (hub_east_in[6]),
    .hub_west_out   (tile_hub_west_out[6]),
    .hub_west_en    (tile_hub_west_en[6]),
    .hub_east_out   (tile_hub_east_out[6]),
    .hub_east_en    (tile_hub_east_en[6]),
    .ring_in_valid  (ring_in_valid[6]),
    .ring_in_frame  (ring_in_frame[6]),
    .ring_in_data   (ring_in_data[6]),
    .ring_out_valid (tile_ring_out_valid[6]),
    .ring_out_frame (tile_ring_out_frame[6]),
    .ring_out_data  (tile_ring_out_data[6]),
    .cond           (tile_cond[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[6]),
    .scan_out       (tile_scan_out[6])
  );

  dtf_tile u_tile_7 (
    .fab_clk        (tile_clk[7]),
    .tile_rst_n     (position_tile_rst_n[7]),
    .core_tap       (core_tap[511:448]),
    .uncore_tap     (uncore_tap[511:448]),
    .hub_west_in    (hub_west_in[7]),
    .hub_east_in    (hub_east_in[7]),
    .hub_west_out   (tile_hub_west_out[7]),
    .hub_west_en    (tile_hub_west_en[7]),
    .hub_east_out   (tile_hub_east_out[7]),
    .hub_east_en    (tile_hub_east_en[7]),
    .ring_in_valid  (ring_in_valid[7]),
    .ring_in_frame  (ring_in_frame[7]),
    .ring_in_data   (ring_in_data[7]),
    .ring_out_valid (tile_ring_out_valid[7]),
    .ring_out_frame (tile_ring_out_frame[7]),
    .ring_out_data  (tile_ring_out_data[7]),
    .cond           (tile_cond[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[7]),
    .scan_out       (tile_scan_out[7])
  );

  // RING BYPASS STAGES
  // A bypassed position decrements a non-zero UNIT as a powered tile would,
  // so no later position executes a frame meant for a tile that is off.
  logic             inj_valid;
  logic             inj_frame;
  logic [7:0]       inj_data;
  logic [7:0]       position_valid_q;
  logic [7:0]       position_frame_q;
  logic [7:0][7:0]  position_data_q;
  logic [7:0][7:0]  bypass_data;

  assign ring_in_valid = {position_valid_q[6:0], inj_valid};
  assign ring_in_frame = {position_frame_q[6:0], inj_frame};
  assign ring_in_data  = {position_data_q[6:0], inj_data};

  function automatic logic [7:0] bypass_unit(
    input logic       valid,
    input logic       frame,
    input logic [7:0] data
  );
    bypass_unit = data;
    if (valid && frame && data[3:0] != 4'd0) begin
      bypass_unit[3:0] = data[3:0] - 4'd1;
    end
  endfunction

  for (genvar t = 0; t < 8; t++) begin : gen_bypass
    assign bypass_data[t] = bypass_unit(ring_in_valid[t], ring_in_frame[t], ring_in_data[t]);
  end

  for (genvar t = 0; t < 8; t++) begin : gen_ring_position
    always_ff @(posedge fab_clk) begin
      if (!position_rst_n[t]) begin
        position_valid_q[t] <= 1'b0;
        position_frame_q[t] <= 1'b0;
        position_data_q[t]  <= '0;
      end else if (position_bypass[t]) begin
        position_valid_q[t] <= ring_in_valid[t];
        position_frame_q[t] <= ring_in_frame[t];
        position_data_q[t]  <= bypass_data[t];
      end else begin
        position_valid_q[t] <= ring_out_valid[t];
        position_frame_q[t] <= ring_out_frame[t];
        position_data_q[t]  <= ring_out_data[t];
      end
    end
  end

  // RING RETURN
  logic [1:0]      return_valid_q;
  logic [1:0]      return_frame_q;
  logic [1:0][7:0] return_data_q;

  // The first return stage lies east of the strip's middle and takes the
  // reset of position 5; the second, nearer the west end, that of position 2.
  always_ff @(posedge fab_clk) begin
    if (!position_rst_n[5]) begin
      return_valid_q[0] <= 1'b0;
      return_frame_q[0] <= 1'b0;
      return_data_q[0]  <= '0;
    end else begin
      return_valid_q[0] <= position_valid_q[7];
      return_frame_q[0] <= position_frame_q[7];
      return_data_q[0]  <= position_data_q[7];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!position_rst_n[2]) begin
      return_valid_q[1] <= 1'b0;
      return_frame_q[1] <= 1'b0;
      return_data_q[1]  <= '0;
    end else begin
      return_valid_q[1] <= return_valid_q[0];
      return_frame_q[1] <= return_frame_q[0];
      return_data_q[1]  <= return_data_q[0];
    end
  end

  // RING NODE
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [7:0]  reg_wdata;
  logic [7:0]  reg_rdata;

  dtf_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_sync_n),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_frame (ring_rx_frame),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_frame (ring_tx_frame),
    .inj_valid     (inj_valid),
    .inj_frame     (inj_frame),
    .inj_data      (inj_data),
    .ret_valid     (return_valid_q[1]),
    .ret_frame     (return_frame_q[1]),
    .ret_data      (return_data_q[1]),
    .quiesce       (quiesce),
    .ring_idle     (ring_idle),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // HUB LINKS
  logic [31:0] link_west_end;

  dtf_hub_link u_hub_link (
    .clk            (fab_clk),
    .channel_rst_n  ({position_rst_n[5], position_rst_n[2]}),
    .east_out       (hub_east_out),
    .east_en        (hub_east_en),
    .west_out       (hub_west_out),
    .west_en        (hub_west_en),
    .west_in        (hub_west_in),
    .east_in        (hub_east_in),
    .west_end       (link_west_end)
  );

  // CONDITION TRANSPORT
  logic [63:0] cond_west;

  dtf_cond_pipe u_cond_pipe (
    .clk            (fab_clk),
    .rst_n          (fab_rst_sync_n),
    .position_rst_n (position_rst_n),
    .cond_tiles     (cond_clamped),
    .cond_west      (cond_west)
  );

  // RECOVERY
  logic [7:0]  rec_enable_write;
  logic [63:0] rec_sticky_clear;
  logic [63:0] rec_enable;
  logic [63:0] rec_sticky;

  dtf_recovery u_recovery (
    .clk          (fab_clk),
    .rst_n        (fab_rst_sync_n),
    .cond         (cond_west),
    .enable_write (rec_enable_write),
    .sticky_clear (rec_sticky_clear),
    .write_data   (reg_wdata),
    .enable       (rec_enable),
    .sticky       (rec_sticky),
    .flush_req    (flush_req)
  );

  // CAPTURE
  logic        cap_arm;
  logic        cap_read;
  logic        cap_abort;
  logic [7:0]  cap_post;
  logic [63:0] cap_trig;
  logic [6:0]  cap_status;
  logic [7:0]  cap_wptr;
  logic        bist_request;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail_a;
  logic        bist_fail_b;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata_a;
  logic [63:0] sram_wdata_b;
  logic [63:0] sram_rdata_a;
  logic [63:0] sram_rdata_b;

  dtf_capture u_capture (
    .clk          (fab_clk),
    .rst_n        (fab_rst_sync_n),
    .cond         (cond_west),
    .link_west    (link_west_end),
    .trig_mask    (cap_trig),
    .post_count   (cap_post),
    .ctrl_arm     (cap_arm),
    .ctrl_read    (cap_read),
    .ctrl_abort   (cap_abort),
    .bist_request (bist_request),
    .status       (cap_status),
    .wptr         (cap_wptr),
    .bist_busy    (bist_busy),
    .bist_start   (bist_start),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata_a (sram_wdata_a),
    .sram_wdata_b (sram_wdata_b),
    .sram_rdata_a (sram_rdata_a),
    .sram_rdata_b (sram_rdata_b),
    .cap_data     (cap_data),
    .cap_valid    (cap_valid),
    .cap_last     (cap_last),
    .cap_ready    (cap_ready)
  );

  // MEMORY BIST
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  dtf_mbist u_mbist (
    .clk        (fab_clk),
    .rst_n      (fab_rst_sync_n),
    .start      (bist_start),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail_a     (bist_fail_a),
    .fail_b     (bist_fail_b),
    .sram_ce    (bist_ce),
    .sram_we    (bist_we),
    .sram_addr  (bist_addr),
    .sram_wdata (bist_wdata),
    .rdata_a    (sram_rdata_a),
    .rdata_b    (sram_rdata_b)
  );

  // SRAMS
  dtf_sram_256x64 u_sram_a (
    .clk         (fab_clk),
    .bist_select (bist_busy),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata_a),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (sram_rdata_a)
  );

  dtf_sram_256x64 u_sram_b (
    .clk         (fab_clk),
    .bist_select (bist_busy),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata_b),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (sram_rdata_b)
  );

  // TOP REGISTERS
  dtf_top_regs #(
    .PTERMS (PTERMS)
  ) u_top_regs (
    .clk              (fab_clk),
    .rst_n            (fab_rst_sync_n),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .pwr_on           (pwr_on),
    .pwr_fault        (pwr_fault),
    .pwr_status_on    (pwr_status_on),
    .pwr_busy         (pwr_busy),
    .pwr_good         (pwr_good),
    .pwr_req          (trig_pwr_req),
    .rec_enable_write (rec_enable_write),
    .rec_sticky_clear (rec_sticky_clear),
    .rec_enable       (rec_enable),
    .rec_sticky       (rec_sticky),
    .cap_arm          (cap_arm),
    .cap_read         (cap_read),
    .cap_abort        (cap_abort),
    .cap_post         (cap_post),
    .cap_trig         (cap_trig),
    .cap_status       (cap_status),
    .cap_wptr         (cap_wptr),
    .bist_start       (bist_request),
    .bist_status      ({bist_fail_b, bist_fail_a, bist_done, bist_busy})
  );

endmodule
