// Configuration registers of the match tile, with read-back and clock gates.
module dtf_tile_regs #(
  parameter int PTERMS = dtf_pkg::PTERMS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [15:0]             address,
  input  logic                    write,
  input  logic [7:0]              write_data,
  output logic [7:0]              read_data,
  input  logic [7:0]              cond,
  output logic [159:0][2:0]       delay,
  output logic [47:0][7:0]        source_select,
  output logic [PTERMS-1:0][47:0] care,
  output logic [PTERMS-1:0][47:0] value,
  output logic [7:0][PTERMS-1:0]  or_plane,
  output logic [3:0]              order,
  output logic [3:0]              retry,
  output logic [3:0][7:0]         window,
  output logic [3:0][7:0]         retry_length,
  output logic [31:0][6:0]        lane_select,
  output logic [31:0]             east_enable,
  output logic [31:0]             west_enable,
  output logic [31:0]             source_east
);

  // Banks of 16 addresses share a clock gate. Bank 0x3F holds the read-only
  // status registers.
  localparam int BANKS       = 64;
  localparam int STATUS_BANK = 'h3F;
  localparam int TERM_BANK   = 'h10;
  localparam int OR_BANK     = 'h30;
  localparam int SEQ_BANK    = 'h32;
  localparam int HUB_BANK    = 'h34;

  // Implemented low bits of the register at an address, 0 where unused
  function automatic int field_width(int register_address);
    int offset;
    int or_byte;
    offset  = register_address % 16;
    or_byte = register_address % 4;
    if (register_address < 'h0A0) begin
      return 3;
    end
    if (register_address < 'h0D0) begin
      return 8;
    end
    if (register_address >= 'h100 && register_address < 'h100 + 16 * PTERMS) begin
      return (offset % 8 < 6) ? 8 : 0;
    end
    if (register_address >= 'h300 && register_address < 'h320) begin
      if (or_byte == 3 || PTERMS <= 8 * or_byte) begin
        return 0;
      end
      return (PTERMS >= 8 * or_byte + 8) ? 8 : PTERMS - 8 * or_byte;
    end
    if (register_address >= 'h320 && register_address < 'h330) begin
      if (or_byte == 0) begin
        return 2;
      end
      return (or_byte == 3) ? 0 : 8;
    end
    if (register_address >= 'h340 && register_address < 'h380) begin
      return (register_address % 2 == 0) ? 7 : 3;
    end
    return 0;
  endfunction

  function automatic bit bank_used(int bank);
    for (int slot = 0; slot < 16; slot++) begin
      if (field_width(16 * bank + slot) > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic                        reset;
  logic                        in_range;
  logic                        write_enable;
  logic [15:0]                 slot_hot;
  logic [BANKS-1:0]            bank_hot;
  logic [15:0]                 slot_load;
  logic [7:0]                  load_data;
  logic [BANKS-1:0][15:0][7:0] store;       // every address as read back
  logic [7:0][BANKS-1:0]       bank_word;   // bit, then bank

  // WRITE DECODE
  // Reset loads zero through the write port of every register, with every
  // bank clock enabled, so the configuration flops need no reset gate.
  assign reset        = ~rst_n;
  assign in_range     = address[15:10] == 6'd0;
  assign write_enable = write & in_range;
  assign slot_hot     = 16'd1 << address[3:0];
  assign bank_hot     = BANKS'(in_range) << address[9:4];
  assign slot_load    = (slot_hot & {16{write_enable}}) | {16{reset}};
  assign load_data    = write_data & {8{rst_n}};

  // REGISTER BANKS
  // The bank's clock gate does the bank decode, so a register's own load
  // enable only decodes its slot.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    if (bank_used(bank)) begin : g_config
      logic bank_enable;
      logic gated_clk;

      assign bank_enable = (write_enable & bank_hot[bank]) | reset;

      dtf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        localparam int WIDTH = field_width(16 * bank + slot);

        if (WIDTH > 0) begin : g_field
          logic [WIDTH-1:0] field;

          always_ff @(posedge gated_clk) begin
            if (slot_load[slot]) begin
              field <= load_data[WIDTH-1:0];
            end
          end

          assign store[bank][slot] = 8'(field);
        end else begin : g_empty
          assign store[bank][slot] = 8'd0;
        end
      end
    end else if (bank == STATUS_BANK) begin : g_status
      assign store[bank][0]    = 8'(PTERMS);
      assign store[bank][1]    = cond;
      assign store[bank][15:2] = '0;
    end else begin : g_unused
      assign store[bank] = '0;
    end
  end

  // READ-BACK
  // The slot and bank decodes are shared by every bank, so the read mux is
  // an AND-OR plane over the stored bits rather than a mux tree per bank.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_bank
    for (genvar n = 0; n < 8; n++) begin : g_bit
      logic [15:0] column;

      for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        assign column[slot] = store[bank][slot][n];
      end

      assign bank_word[n][bank] = |(column & slot_hot);
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_read_bit
    assign read_data[n] = |(bank_word[n] & bank_hot);
  end

  // DELAYS AND SELECTS
  for (genvar i = 0; i < 160; i++) begin : g_delay
    assign delay[i] = store[i / 16][i % 16][2:0];
  end

  for (genvar m = 0; m < 48; m++) begin : g_select
    assign source_select[m] = store[(160 + m) / 16][(160 + m) % 16];
  end

  // TERMS
  for (genvar j = 0; j < PTERMS; j++) begin : g_term
    for (genvar b = 0; b < 6; b++) begin : g_byte
      assign care[j][8 * b +: 8]  = store[TERM_BANK + j][b];
      assign value[j][8 * b +: 8] = store[TERM_BANK + j][8 + b];
    end
  end

  // OR PLANE
  for (genvar k = 0; k < 8; k++) begin : g_row
    for (genvar n = 0; n < PTERMS; n++) begin : g_term
      assign or_plane[k][n] = store[OR_BANK + k / 4][4 * (k % 4) + n / 8][n % 8];
    end
  end

  // SEQUENCERS
  for (genvar s = 0; s < 4; s++) begin : g_sequencer
    assign order[s]        = store[SEQ_BANK][4 * s][0];
    assign retry[s]        = store[SEQ_BANK][4 * s][1];
    assign window[s]       = store[SEQ_BANK][4 * s + 1];
    assign retry_length[s] = store[SEQ_BANK][4 * s + 2];
  end

  // HUB LANES
  for (genvar l = 0; l < 32; l++) begin : g_lane
    assign lane_select[l] = store[HUB_BANK + l / 8][2 * (l % 8)][6:0];
    assign east_enable[l] = store[HUB_BANK + l / 8][2 * (l % 8) + 1][0];
    assign west_enable[l] = store[HUB_BANK + l / 8][2 * (l % 8) + 1][1];
    assign source_east[l] = store[HUB_BANK + l / 8][2 * (l % 8) + 1][2];
  end

endmodule
