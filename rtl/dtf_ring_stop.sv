// Tile stop on the internal register ring.
module dtf_ring_stop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic        out_frame,
  output logic [7:0]  out_data,
  output logic [15:0] address,
  output logic        write,
  output logic [7:0]  write_data,
  input  logic [7:0]  read_data
);

  logic       word_valid;
  logic       word_frame;
  logic [7:0] word_data;
  logic       expect_high;   // next word is ADDR_HI of a frame for this tile
  logic       expect_low;
  logic       expect_data;
  logic       write_frame;
  logic       control_word;
  logic       body_word;
  logic       execute;
  logic       high_word;
  logic       low_word;
  logic       data_word;
  logic [3:0] unit;
  logic [7:0] control_out;

  // IN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_frame <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= in_valid;
      word_frame <= in_frame;
      word_data  <= in_data;
    end
  end

  // WORD DECODE
  assign control_word = word_valid & word_frame;
  assign body_word    = word_valid & ~word_frame;
  assign unit         = word_data[3:0];
  assign execute      = control_word & (unit == 4'd1);
  assign high_word    = expect_high & body_word;
  assign low_word     = expect_low & body_word;
  assign data_word    = expect_data & body_word;

  // FRAME TRACKING
  // The three body words must follow the control word back to back. A gap
  // or a new control word drops the frame, so a partial frame never writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_high <= 1'b0;
      expect_low  <= 1'b0;
      expect_data <= 1'b0;
      write_frame <= 1'b0;
    end else begin
      expect_high <= execute;
      expect_low  <= high_word;
      expect_data <= low_word;
      write_frame <= execute ? word_data[7] : write_frame;
    end
  end

  // ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
    end else if (high_word | low_word) begin
      address <= {address[7:0], word_data};
    end
  end

  // REGISTER ACCESS
  assign write      = data_word & write_frame;
  assign write_data = word_data;

  // OUT REGISTER
  assign control_out = {word_data[7], word_data[6] | execute, word_data[5:4], unit - {3'd0, |unit}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= word_valid;
      out_frame <= word_frame;
      if (control_word) begin
        out_data <= control_out;
      end else if (data_word & ~write_frame) begin
        out_data <= read_data;
      end else begin
        out_data <= word_data;
      end
    end
  end

endmodule
