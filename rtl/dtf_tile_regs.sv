// Configuration registers of the match tile, with read-back and clock gates.
module dtf_tile_regs #(
  parameter int PTERMS = 16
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

  logic                      reset;
  logic                      in_range;
  logic                      write_enable;
  logic [15:0]               slot_load;
  logic [7:0]                load_data;
  logic [BANKS-1:0][15:0][7:0] store;   // every address as read back
  logic [BANKS-1:0][7:0]     bank_word;

  // WRITE DECODE
  // Reset loads zero through the write port of every register, with every
  // bank clock enabled, so the configuration flops need no reset gate.
  assign reset        = ~rst_n;
  assign in_range     = address[15:10] == 6'd0;
  assign write_enable = write & in_range;
  assign slot_load    = (16'(write_enable) << address[3:0]) | {16{reset}};
  assign load_data    = write_data & {8{rst_n}};

  // REGISTER BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    if (bank_used(bank)) begin : g_config
      logic bank_enable;
      logic gated_clk;

      assign bank_enable = (write_enable & (address[9:4] == 6'(bank))) | reset;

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
      assign store[bank][0]     = 8'(PTERMS);
      assign store[bank][1]     = cond;
      assign store[bank][15:2]  = '0;
    end else begin : g_unused
      assign store[bank] = '0;
    end
  end

  // READ-BACK
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_word[bank] = store[bank][address[3:0]];
    end
  end

  assign read_data = bank_word[address[9:4]] & {8{in_range}};

  // FIELDS
  always_comb begin
    for (int i = 0; i < 160; i++) begin
      delay[i] = store[i / 16][i % 16][2:0];
    end
    for (int m = 0; m < 48; m++) begin
      source_select[m] = store[(160 + m) / 16][(160 + m) % 16];
    end
  end

  always_comb begin
    for (int j = 0; j < PTERMS; j++) begin
      for (int b = 0; b < 6; b++) begin
        care[j][8 * b +: 8]  = store[TERM_BANK + j][b];
        value[j][8 * b +: 8] = store[TERM_BANK + j][8 + b];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < PTERMS; n++) begin
        or_plane[k][n] = store[OR_BANK + k / 4][4 * (k % 4) + n / 8][n % 8];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      order[s]        = store[SEQ_BANK][4 * s][0];
      retry[s]        = store[SEQ_BANK][4 * s][1];
      window[s]       = store[SEQ_BANK][4 * s + 1];
      retry_length[s] = store[SEQ_BANK][4 * s + 2];
    end
  end

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      lane_select[l] = store[HUB_BANK + l / 8][2 * (l % 8)][6:0];
      east_enable[l] = store[HUB_BANK + l / 8][2 * (l % 8) + 1][0];
      west_enable[l] = store[HUB_BANK + l / 8][2 * (l % 8) + 1][1];
      source_east[l] = store[HUB_BANK + l / 8][2 * (l % 8) + 1][2];
    end
  end

endmodule
