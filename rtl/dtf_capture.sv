// Capture history, its read-out port and the arbiter of the two SRAMs.
module dtf_capture (
  input  logic        clk,
  input  logic        rst_n,
  // entry sources
  input  logic [63:0] cond,            // E6, bit 8t+c
  input  logic [31:0] link_west,       // westbound link at the west end
  // registers
  input  logic [63:0] trig_mask,       // CAP_TRIG
  input  logic [7:0]  post_count,      // CAP_POST
  input  logic        ctrl_arm,        // CAP_CTRL write pulses
  input  logic        ctrl_read,
  input  logic        ctrl_abort,
  input  logic        bist_request,    // BIST_CTRL.START
  output logic [6:0]  status,          // CAP_STATUS
  output logic [7:0]  wptr,
  // memory BIST
  input  logic        bist_busy,
  output logic        bist_start,
  // SRAMs, A holds the conditions, B the link bits and timestamp
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata_a,
  output logic [63:0] sram_wdata_b,
  input  logic [63:0] sram_rdata_a,
  input  logic [63:0] sram_rdata_b,
  // read-out port
  output logic [63:0] cap_data,
  output logic        cap_valid,
  output logic        cap_last,
  input  logic        cap_ready
);

  // ENTRY REGISTER
  logic [31:0] timestamp_q;
  logic [63:0] entry_cond_q;
  logic [31:0] entry_link_q;
  logic [31:0] entry_time_q;
  logic        entry_hit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp_q <= '0;
      entry_hit_q <= 1'b0;
    end else begin
      timestamp_q <= timestamp_q + 32'd1;
      entry_hit_q <= |(cond & trig_mask);
    end
  end

  always_ff @(posedge clk) begin
    entry_cond_q <= cond;
    entry_link_q <= link_west;
    entry_time_q <= timestamp_q;
  end

  // ARBITER
  logic       held_read_q;
  logic       held_bist_q;
  logic       held_arm_q;
  logic       capturing_q;
  logic       reading_q;            // stream open until cap_last is taken
  logic       closing_q;            // stream aborted, closing beats only
  logic [8:0] read_left_q;
  logic       pending_q;            // SRAM read issued last cycle
  logic       readout_owns_sram;
  logic       users_idle;
  logic       start_read;
  logic       start_bist;
  logic       start_arm;
  logic       restart;

  // After an abort the read-out gives up the SRAMs once its last read has
  // landed, while the closing beats may still wait for cap_ready.
  assign readout_owns_sram = reading_q && (!closing_q || read_left_q != '0 || pending_q);
  assign users_idle        = !capturing_q && !bist_busy && !readout_owns_sram;

  assign start_read = held_read_q && users_idle && !reading_q && !ctrl_abort;
  assign start_bist = held_bist_q && users_idle && !start_read && !ctrl_abort;
  assign start_arm  = held_arm_q && users_idle && !start_read && !start_bist && !ctrl_abort;

  // ARM while capture runs restarts it at once, because capture is not
  // waiting on another user of the SRAMs.
  assign restart    = ctrl_arm && capturing_q && !ctrl_abort;
  assign bist_start = start_bist;

  // An abort cancels what is held, and requests in the same write are then
  // held as new ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_read_q <= 1'b0;
      held_bist_q <= 1'b0;
      held_arm_q  <= 1'b0;
    end else if (ctrl_abort) begin
      held_read_q <= ctrl_read;
      held_bist_q <= bist_request;
      held_arm_q  <= ctrl_arm;
    end else begin
      held_read_q <= (held_read_q && !start_read) || ctrl_read;
      held_bist_q <= (held_bist_q && !start_bist) || bist_request;
      held_arm_q  <= (held_arm_q && !start_arm) || (ctrl_arm && !capturing_q);
    end
  end

  // CAPTURE
  logic       triggered_q;
  logic       done_q;
  logic       wrapped_q;
  logic [7:0] wptr_q;
  logic [7:0] post_left_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing_q <= 1'b0;
      triggered_q <= 1'b0;
      done_q      <= 1'b0;
      wrapped_q   <= 1'b0;
      wptr_q      <= '0;
      post_left_q <= '0;
    end else if (start_arm || restart) begin
      capturing_q <= 1'b1;
      triggered_q <= 1'b0;
      done_q      <= 1'b0;
      wrapped_q   <= 1'b0;
      wptr_q      <= '0;
    end else if (start_bist) begin
      wrapped_q <= 1'b0;
      wptr_q    <= '0;
    end else if (capturing_q) begin
      wptr_q <= wptr_q + 8'd1;
      if (wptr_q == 8'd255) begin
        wrapped_q <= 1'b1;
      end
      if (!triggered_q && entry_hit_q) begin
        triggered_q <= 1'b1;
        post_left_q <= post_count;
        if (post_count == '0) begin
          capturing_q <= 1'b0;
          done_q      <= 1'b1;
        end
      end else if (triggered_q) begin
        post_left_q <= post_left_q - 8'd1;
        if (post_left_q == 8'd1) begin
          capturing_q <= 1'b0;
          done_q      <= 1'b1;
        end
      end
      if (ctrl_abort) begin
        capturing_q <= 1'b0;
        done_q      <= 1'b1;
      end
    end
  end

  // READ-OUT ISSUE
  // Entries land in two hold slots, each with both SRAM words. At most two
  // entries are held or in flight, so a landing read always finds a slot.
  logic [7:0]  read_addr_q;
  logic        pending_final_q;
  logic        aborted_q;
  logic [1:0]  slot_valid_q;
  logic [1:0]  slot_final_q;
  logic [63:0] slot_a_q [2];
  logic [63:0] slot_b_q [2];
  logic        head_q;
  logic        tail_q;
  logic        second_beat_q;       // head slot has sent its first beat
  logic        cap_valid_q;
  logic        cap_last_q;
  logic [63:0] cap_data_q;

  logic       head_valid;
  logic       slots_full;
  logic       abort_readout;
  logic       abort_issue;
  logic       issue;
  logic       issue_final;
  logic       out_free;
  logic       send;
  logic       land;
  logic [8:0] entry_count;

  assign entry_count   = wrapped_q ? 9'd256 : {1'b0, wptr_q};
  assign head_valid    = slot_valid_q[head_q];
  assign slots_full    = (slot_valid_q[0] && slot_valid_q[1]) || (pending_q && (slot_valid_q[0] || slot_valid_q[1]));
  assign abort_readout = ctrl_abort && reading_q && !closing_q;

  // An abort with nothing held or in flight reads the next entry at once, so
  // the stream can still end on a second beat with cap_last.
  assign abort_issue = abort_readout && !head_valid && !pending_q && read_left_q != '0;
  assign issue       = abort_issue || (reading_q && !closing_q && !abort_readout && read_left_q != '0 && !slots_full);
  assign issue_final = abort_issue || (read_left_q == 9'd1);

  assign out_free = !cap_valid_q || cap_ready;
  assign send     = out_free && head_valid;
  assign land     = pending_q && !(abort_readout && head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q       <= 1'b0;
      closing_q       <= 1'b0;
      read_addr_q     <= '0;
      read_left_q     <= '0;
      pending_q       <= 1'b0;
      pending_final_q <= 1'b0;
    end else if (start_read) begin
      reading_q   <= (entry_count != '0);
      closing_q   <= 1'b0;
      read_addr_q <= wrapped_q ? wptr_q : 8'd0;
      read_left_q <= entry_count;
      pending_q   <= 1'b0;
    end else begin
      pending_q       <= issue;
      pending_final_q <= issue_final;
      if (issue) begin
        read_addr_q <= read_addr_q + 8'd1;
        read_left_q <= read_left_q - 9'd1;
      end
      if (abort_readout) begin
        closing_q   <= 1'b1;
        read_left_q <= '0;
      end
      if (cap_valid_q && cap_ready && cap_last_q) begin
        reading_q <= 1'b0;
      end
    end
  end

  // HOLD SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q  <= '0;
      slot_final_q  <= '0;
      head_q        <= 1'b0;
      tail_q        <= 1'b0;
      second_beat_q <= 1'b0;
    end else if (start_read) begin
      slot_valid_q  <= '0;
      head_q        <= 1'b0;
      tail_q        <= 1'b0;
      second_beat_q <= 1'b0;
    end else begin
      if (land) begin
        slot_valid_q[tail_q] <= 1'b1;
        slot_final_q[tail_q] <= pending_final_q || abort_readout;
        tail_q               <= !tail_q;
      end
      if (abort_readout && head_valid) begin
        slot_final_q[head_q]  <= 1'b1;
        slot_valid_q[!head_q] <= 1'b0;
        tail_q                <= !head_q;
      end
      if (send) begin
        second_beat_q <= !second_beat_q;
        if (second_beat_q) begin
          slot_valid_q[head_q] <= 1'b0;
          head_q               <= !head_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      slot_a_q[tail_q] <= sram_rdata_a;
      slot_b_q[tail_q] <= sram_rdata_b;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid_q <= 1'b0;
      cap_last_q  <= 1'b0;
      cap_data_q  <= '0;
    end else if (out_free) begin
      cap_valid_q <= head_valid;
      cap_last_q  <= head_valid && second_beat_q && (slot_final_q[head_q] || abort_readout);
      if (head_valid) begin
        cap_data_q <= second_beat_q ? slot_b_q[head_q] : slot_a_q[head_q];
      end
    end
  end

  // ABORTED STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted_q <= 1'b0;
    end else if (abort_readout) begin
      aborted_q <= 1'b1;
    end else if (ctrl_read) begin
      aborted_q <= 1'b0;
    end
  end

  // SRAM PORT
  assign sram_ce      = capturing_q || issue;
  assign sram_we      = capturing_q;
  assign sram_addr    = capturing_q ? wptr_q : read_addr_q;
  assign sram_wdata_a = entry_cond_q;
  assign sram_wdata_b = {entry_link_q, entry_time_q};

  // STATUS
  assign status = {held_read_q || held_bist_q || held_arm_q, wrapped_q, aborted_q, reading_q, done_q, triggered_q, capturing_q};
  assign wptr   = wptr_q;

  assign cap_data  = cap_data_q;
  assign cap_valid = cap_valid_q;
  assign cap_last  = cap_last_q;

endmodule
