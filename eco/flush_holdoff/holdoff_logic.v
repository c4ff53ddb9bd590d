// Flush holdoff logic of release 1.1, joined to the released top at register pins.
module dtf_holdoff_logic (
  input  wire       rst_n,             // fab_rst_sync_n
  input  wire       flush_d_old,       // released D of u_recovery.flush_req
  output wire       flush_d,
  input  wire [7:0] count_qn,          // u_recovery.holdoff_q
  output wire [7:0] count_d,
  input  wire [7:0] holdoff_qn,        // u_top_regs.rec_holdoff
  output wire [7:0] holdoff_d,
  input  wire       reg_write_qn,      // u_ring_node register bus
  input  wire [7:0] address_high_qn,
  input  wire [7:0] address_low_qn,
  input  wire [7:0] value_qn,
  input  wire       sending_qn,
  input  wire [1:0] send_word_qn,
  input  wire       send_top_qn,
  input  wire       send_write_qn,
  input  wire [7:0] inj_data_d_old,    // released D of u_ring_node.inj_data
  output wire [7:0] inj_data_d
);

  // The flops have only an inverted output.
  wire [7:0]  count    = ~count_qn;
  wire [7:0]  holdoff  = ~holdoff_qn;
  wire [15:0] address  = ~{address_high_qn, address_low_qn};
  wire [1:0]  word     = ~send_word_qn;

  // HOLDOFF COUNTER
  // The released D already holds the reset and the OR of enabled matches.
  wire zero = count == 8'd0;
  assign flush_d = flush_d_old & zero;
  assign count_d = flush_d ? holdoff : (rst_n && !zero) ? count - 8'd1 : 8'd0;

  // REC_HOLDOFF
  wire write_holdoff = !reg_write_qn && address == 16'h0030;
  assign holdoff_d = !rst_n ? 8'd0 : write_holdoff ? ~value_qn : holdoff;

  // READ DATA
  // The released read mux gives 0 at both addresses, so the new values are
  // ORed in where the fourth word of a top read is loaded.
  wire read_word = rst_n && !sending_qn && word != 2'd1 && word != 2'd2 && !send_top_qn && send_write_qn;
  wire [7:0] read_value = (address == 16'h0002 ? 8'h11 : 8'h00) | (address == 16'h0030 ? holdoff : 8'h00);
  assign inj_data_d = inj_data_d_old | (read_word ? read_value : 8'h00);

endmodule
