// Fabric node on the chip ring, with the crossings to and from the internal ring.
module dtf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame,
  output logic        inj_valid,
  output logic        inj_frame,
  output logic [7:0]  inj_data,
  input  logic        ret_valid,
  input  logic        ret_frame,
  input  logic [7:0]  ret_data,
  input  logic        quiesce,
  output logic        ring_idle,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [7:0]  reg_wdata,
  input  logic [7:0]  reg_rdata
);

  localparam int LAST          = 22;          // delay line stage that feeds ring_tx_, so a byte takes 24 cycles
  localparam int TAG_BITS      = 4;
  localparam int REQUEST_WIDTH = TAG_BITS + 32;
  localparam int ANSWER_WIDTH  = TAG_BITS + 9;
  localparam int QUIET_CYCLES  = 32;

  localparam logic [7:0] ACCEPTED_CLEAR = 8'b1011_1111;

  // RING SIDE RESET HANDSHAKE
  // Either side that resets first freezes its FIFO pointers and raises a
  // request. It clears them only once the other side has acknowledged, and the
  // other side clears on seeing the request, so neither side ever samples a
  // pointer that jumps back to zero while it is serving.
  logic ring_request;           // ring side asks for both FIFO sides to clear
  logic ring_pending;           // reset seen while the last handshake was closing
  logic ring_flushed;
  logic ring_ack;               // ring side has seen the fabric side's request
  logic fab_request;
  logic fab_ack;
  logic fab_request_seen;
  logic fab_ack_seen;
  logic ring_raise;
  logic ring_clear;
  logic ring_halt;

  dtf_sync u_fab_request_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (fab_request),
    .q     (fab_request_seen)
  );

  dtf_sync u_fab_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (fab_ack),
    .q     (fab_ack_seen)
  );

  assign ring_raise = !fab_ack_seen && (!ring_rst_n || ring_pending);
  assign ring_clear = (ring_request && fab_ack_seen) || fab_request_seen;
  assign ring_halt = !ring_rst_n || ring_request || ring_pending || ring_ack || fab_request_seen || fab_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_raise) begin
      ring_request <= 1'b1;
    end else if (ring_request && ring_flushed && ring_rst_n) begin
      ring_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_raise) begin
      ring_pending <= 1'b0;
    end else if (!ring_rst_n && !ring_request) begin
      ring_pending <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_request) begin
      ring_flushed <= 1'b0;
    end else begin
      ring_flushed <= fab_ack_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_ack <= 1'b0;
    end else begin
      ring_ack <= fab_request_seen;
    end
  end

  // FABRIC SIDE RESET HANDSHAKE
  logic fab_pending;
  logic fab_flushed;
  logic ring_request_seen;
  logic ring_ack_seen;
  logic fab_raise;
  logic fab_clear;
  logic fab_halt;

  dtf_sync u_ring_request_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (ring_request),
    .q     (ring_request_seen)
  );

  dtf_sync u_ring_ack_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (ring_ack),
    .q     (ring_ack_seen)
  );

  assign fab_raise = !ring_ack_seen && (!fab_rst_n || fab_pending);
  assign fab_clear = (fab_request && ring_ack_seen) || ring_request_seen;
  assign fab_halt = !fab_rst_n || fab_request || fab_pending || fab_ack || ring_request_seen || ring_ack_seen;

  always_ff @(posedge fab_clk) begin
    if (fab_raise) begin
      fab_request <= 1'b1;
    end else if (fab_request && fab_flushed && fab_rst_n) begin
      fab_request <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_raise) begin
      fab_pending <= 1'b0;
    end else if (!fab_rst_n && !fab_request) begin
      fab_pending <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_request) begin
      fab_flushed <= 1'b0;
    end else begin
      fab_flushed <= ring_ack_seen;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_ack <= 1'b0;
    end else begin
      fab_ack <= ring_request_seen;
    end
  end

  // RECEIVE
  // The two capture stages have no reset and keep sampling the pins through
  // ring_rst_n. They line up with the two stages of the reset synchronizer in
  // the top, so the byte on the pins in the last reset cycle decides whether
  // the byte after it may start a frame.
  logic [7:0] rx_data [2];
  logic       rx_frame [2];
  logic       armed;                    // an idle byte was seen at or since the end of reset
  logic       admit;
  logic       frame_start;
  logic       push;
  logic       request_full;

  always_ff @(posedge ring_clk) begin
    rx_data[0] <= ring_rx_data;
    rx_frame[0] <= ring_rx_frame;
    rx_data[1] <= rx_data[0];
    rx_frame[1] <= rx_frame[0];
  end

  always_ff @(posedge ring_clk) begin
    armed <= !rx_frame[1] || (armed && ring_rst_n);
  end

  assign admit = ring_rst_n && armed && rx_frame[1];

  // DELAY LINE
  logic [7:0] line_data    [2:LAST];
  logic       line_frame   [2:LAST];
  logic       line_pushed  [2:LAST];    // CTL or DATA byte of a frame sent to the fabric
  logic       line_control [3:LAST];    // CTL byte of a frame that arrived with HOP 0
  logic [2:0] line_position;            // byte number within the frame in stage 2
  logic       line_fabric;              // frame in stage 2 arrived with HOP 0

  assign frame_start = admit && (!line_frame[2] || line_position == 3'd4);
  assign push = admit && line_frame[2] && line_position == 3'd3 && line_fabric && !ring_halt && !request_full;

  // Stage 2 and HOP update
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      line_data[2] <= 8'd0;
      line_frame[2] <= 1'b0;
      line_pushed[2] <= 1'b0;
      line_position <= 3'd0;
      line_fabric <= 1'b0;
    end else begin
      line_frame[2] <= admit;
      line_pushed[2] <= push;
      if (frame_start) begin
        line_data[2] <= rx_data[1] - 8'd1;
        line_position <= 3'd0;
        line_fabric <= rx_data[1] == 8'd0;
      end else if (admit) begin
        line_data[2] <= rx_data[1];
        line_position <= line_position + 3'd1;
      end else if (rx_frame[1]) begin
        line_data[2] <= 8'd0;
      end else begin
        line_data[2] <= rx_data[1];
      end
    end
  end

  // Stages 3 to LAST
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int k = 3; k <= LAST; k++) begin
        line_data[k] <= 8'd0;
        line_frame[k] <= 1'b0;
        line_pushed[k] <= 1'b0;
        line_control[k] <= 1'b0;
      end
    end else begin
      for (int k = 3; k <= LAST; k++) begin
        line_data[k] <= line_data[k-1];
        line_frame[k] <= line_frame[k-1];
        line_pushed[k] <= line_pushed[k-1];
      end
      for (int k = 4; k <= LAST; k++) begin
        line_control[k] <= line_control[k-1];
      end
      line_control[3] <= line_frame[2] && line_fabric && line_position == 3'd1;
      line_pushed[5] <= line_pushed[4] || push;
    end
  end

  // REQUEST FIFO
  // One entry holds a whole frame, so a frame is injected only once all four
  // bytes have crossed.
  logic [TAG_BITS-1:0]      push_tag;   // tag of the next frame sent to the fabric
  logic [REQUEST_WIDTH-1:0] request_write_data;
  logic [REQUEST_WIDTH-1:0] request_head;
  logic                     request_empty;
  logic                     request_pop;

  assign request_write_data = {push_tag, line_data[4], line_data[3], line_data[2], rx_data[1]};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      push_tag <= '0;
    end else if (push) begin
      push_tag <= push_tag + 1'b1;
    end
  end

  dtf_async_fifo #(
    .WIDTH     (REQUEST_WIDTH),
    .ADDR_BITS (2)
  ) u_request_fifo (
    .write_clk    (ring_clk),
    .write_clear  (ring_clear),
    .write_enable (push),
    .write_data   (request_write_data),
    .write_full   (request_full),
    .read_clk     (fab_clk),
    .read_clear   (fab_clear),
    .read_enable  (request_pop),
    .read_data    (request_head),
    .read_empty   (request_empty)
  );

  // ANSWER MATCH
  // Answers return in frame order. The register drops any answer whose frame
  // has already left, so a late answer is never attached to a later frame.
  logic [TAG_BITS-1:0]     leave_tag;  // tag of the next sent frame to leave
  logic [TAG_BITS-1:0]     answer_tag;
  logic                    answer_valid;
  logic                    answer_accepted;
  logic [7:0]              answer_data;
  logic [TAG_BITS-1:0]     answer_distance;
  logic [TAG_BITS-1:0]     frames_waiting;
  logic [ANSWER_WIDTH-1:0] answer_head;
  logic                    answer_empty;
  logic                    answer_refill;
  logic                    answer_current;
  logic                    answer_match;
  logic                    leaving_control;
  logic                    leaving_sent;

  assign leaving_control = line_frame[LAST] && line_control[LAST];
  assign leaving_sent = leaving_control && line_pushed[LAST];
  assign answer_match = leaving_sent && answer_valid && answer_tag == leave_tag;
  assign answer_distance = answer_tag - leave_tag;
  assign frames_waiting = push_tag - leave_tag;
  assign answer_current = answer_valid && !answer_match && answer_distance < frames_waiting;
  assign answer_refill = !answer_current && !answer_empty && !ring_halt;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      leave_tag <= '0;
    end else if (leaving_sent) begin
      leave_tag <= leave_tag + 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_halt) begin
      answer_valid <= 1'b0;
      answer_tag <= '0;
      answer_accepted <= 1'b0;
      answer_data <= 8'd0;
    end else if (answer_refill) begin
      answer_valid <= 1'b1;
      answer_tag <= answer_head[ANSWER_WIDTH-1 -: TAG_BITS];
      answer_accepted <= answer_head[8];
      answer_data <= answer_head[7:0];
    end else if (!answer_current) begin
      answer_valid <= 1'b0;
    end
  end

  // TRANSMIT
  logic       read_hit;                 // DATA byte of the leaving frame takes read_value
  logic [7:0] read_value;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_tx_frame <= 1'b0;
      ring_tx_data <= 8'd0;
      read_hit <= 1'b0;
      read_value <= 8'd0;
    end else begin
      ring_tx_frame <= line_frame[LAST];
      if (leaving_control) begin
        ring_tx_data <= (line_data[LAST] & ACCEPTED_CLEAR) | {1'b0, answer_match && answer_accepted, 6'd0};
        read_hit <= answer_match && answer_accepted && !line_data[LAST][7];
        read_value <= answer_data;
      end else if (line_pushed[LAST] && read_hit) begin
        ring_tx_data <= read_value;
      end else begin
        ring_tx_data <= line_data[LAST];
      end
    end
  end

  // INJECTION
  logic [TAG_BITS-1:0] head_tag;
  // ACCEPTED and bits 5:4 of the arriving CTL are replaced on injection.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]          head_control;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                head_top;
  logic                start;
  logic                discard;
  logic                sending;        // words 1 to 3 of the frame still to go
  logic [1:0]          send_word;
  logic                send_top;
  logic                send_write;
  logic [7:0]          send_address_high;
  logic [7:0]          send_address_low;
  logic [7:0]          send_value;
  logic                tag_full;

  assign head_tag = request_head[REQUEST_WIDTH-1 -: TAG_BITS];
  assign head_control = request_head[31:24];
  assign head_top = head_control[3:0] == 4'd0;
  assign start = !sending && !request_empty && !fab_halt && !quiesce && !tag_full;
  assign discard = !sending && !request_empty && !fab_halt && quiesce;
  assign request_pop = start || discard;

  // CTL word, then the other three
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      sending <= 1'b0;
      send_word <= 2'd0;
      send_top <= 1'b0;
      send_write <= 1'b0;
      send_address_high <= 8'd0;
      send_address_low <= 8'd0;
      send_value <= 8'd0;
      inj_valid <= 1'b0;
      inj_frame <= 1'b0;
      inj_data <= 8'd0;
      reg_write <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
      send_word <= 2'd1;
      send_top <= head_top;
      send_write <= head_control[7];
      send_address_high <= request_head[23:16];
      send_address_low <= request_head[15:8];
      send_value <= request_head[7:0];
      inj_valid <= 1'b1;
      inj_frame <= 1'b1;
      inj_data <= {head_control[7], head_top, head_tag[1:0], head_control[3:0]};
      reg_write <= 1'b0;
    end else if (sending) begin
      sending <= send_word != 2'd3;
      send_word <= send_word + 2'd1;
      inj_valid <= 1'b1;
      inj_frame <= 1'b0;
      case (send_word)
        2'd1: inj_data <= send_address_high;
        2'd2: inj_data <= send_address_low;
        default: inj_data <= send_top && !send_write ? reg_rdata : send_value;
      endcase
      reg_write <= send_word == 2'd3 && send_top && send_write;
    end else begin
      inj_valid <= 1'b0;
      inj_frame <= 1'b0;
      inj_data <= 8'd0;
      reg_write <= 1'b0;
    end
  end

  // TOP REGISTERS
  // Frames for the top run on the internal ring like any other, already
  // accepted, so their answers return by the same path.
  assign reg_addr = {send_address_high, send_address_low};
  assign reg_wdata = send_value;

  // TAGS IN FLIGHT
  logic [TAG_BITS-1:0] tag_queue [4];
  logic [3:0]          tag_keep;        // cleared by a FIFO clear, so those answers are dropped
  logic [2:0]          tag_write_index;
  logic [2:0]          tag_read_index;
  logic                return_control;

  assign tag_full = (tag_write_index ^ tag_read_index) == 3'b100;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        tag_queue[i] <= '0;
      end
      tag_keep <= 4'd0;
      tag_write_index <= 3'd0;
      tag_read_index <= 3'd0;
    end else begin
      if (start) begin
        tag_queue[tag_write_index[1:0]] <= head_tag;
        tag_keep[tag_write_index[1:0]] <= 1'b1;
        tag_write_index <= tag_write_index + 3'd1;
      end
      if (return_control && return_found) begin
        tag_read_index <= return_index + 3'd1;
      end
      if (fab_clear) begin
        tag_keep <= 4'd0;
      end
    end
  end

  // RETURN
  logic                ret_valid_q;
  logic                ret_frame_q;
  logic [7:0]          ret_data_q;
  logic [1:0]          return_word;     // next word of the returning frame, 0 between frames
  logic                return_keep;
  logic [TAG_BITS-1:0] return_tag;
  logic                return_accepted;
  logic                answer_push;
  logic                answer_full;

  assign return_control = ret_valid_q && ret_frame_q;
  assign answer_push = ret_valid_q && !ret_frame_q && return_word == 2'd3 && return_keep && !fab_halt && !answer_full;

  // Returning frame lookup
  // CTL bits 5:4 carry the low tag bits round the internal ring. A frame
  // lost inside a tile when the clamps close on a power fault is skipped
  // here, so later answers keep their own tags.
  logic [2:0] tag_count;
  logic       return_found;
  logic [2:0] return_index;

  assign tag_count = tag_write_index - tag_read_index;

  always_comb begin
    return_found = 1'b0;
    return_index = tag_read_index;
    for (int k = 3; k >= 0; k--) begin
      if (3'(k) < tag_count && tag_queue[2'(tag_read_index + 3'(k))][1:0] == ret_data_q[5:4]) begin
        return_found = 1'b1;
        return_index = tag_read_index + 3'(k);
      end
    end
  end

  // Frame assembly
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ret_valid_q <= 1'b0;
      ret_frame_q <= 1'b0;
      ret_data_q <= 8'd0;
      return_word <= 2'd0;
      return_keep <= 1'b0;
      return_tag <= '0;
      return_accepted <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
      ret_frame_q <= ret_frame;
      ret_data_q <= ret_data;
      if (return_control) begin
        return_word <= 2'd1;
        return_keep <= return_found && tag_keep[return_index[1:0]];
        return_tag <= tag_queue[return_index[1:0]];
        return_accepted <= ret_data_q[6];
      end else if (ret_valid_q && return_word != 2'd0) begin
        return_word <= return_word + 2'd1;
      end
      if (fab_clear) begin
        return_keep <= 1'b0;
      end
    end
  end

  // ANSWER FIFO
  dtf_async_fifo #(
    .WIDTH     (ANSWER_WIDTH),
    .ADDR_BITS (2)
  ) u_answer_fifo (
    .write_clk    (fab_clk),
    .write_clear  (fab_clear),
    .write_enable (answer_push),
    .write_data   ({return_tag, return_accepted, ret_data_q}),
    .write_full   (answer_full),
    .read_clk     (ring_clk),
    .read_clear   (ring_clear),
    .read_enable  (answer_refill),
    .read_data    (answer_head),
    .read_empty   (answer_empty)
  );

  // QUIESCE
  logic [5:0] quiet_count;              // cycles since the last word was sent, up to QUIET_CYCLES

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      quiet_count <= 6'd0;
      ring_idle <= 1'b0;
    end else begin
      if (inj_valid) begin
        quiet_count <= 6'd0;
      end else if (quiet_count != 6'(QUIET_CYCLES)) begin
        quiet_count <= quiet_count + 6'd1;
      end
      ring_idle <= quiesce && quiet_count == 6'(QUIET_CYCLES);
    end
  end

endmodule
