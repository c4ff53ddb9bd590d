package dtf_model_pkg;

  localparam int TILES     = 8;
  localparam int TAPS      = 128;
  localparam int SOURCES   = 160;
  localparam int LANES     = 32;
  localparam int INPUTS    = 48;
  localparam int MAX_TERMS = 24;
  localparam int HISTORY   = 8192;   // cycles of capture history kept for comparison

  // Link stages, source tile by destination tile
  function automatic int link_stages(int source, int destination);
    int low;
    int high;
    int stages;
    low = source < destination ? source : destination;
    high = source < destination ? destination : source;
    stages = 0;
    if (low <= 2 && high >= 3)
      stages++;
    if (low <= 5 && high >= 6)
      stages++;
    return stages;
  endfunction

  class dtf_model;

    int pterms;

    // TILE CONFIGURATION
    bit [2:0]   delay      [TILES][SOURCES];
    bit [7:0]   xsel       [TILES][INPUTS];
    bit [47:0]  care       [TILES][MAX_TERMS];
    bit [47:0]  value      [TILES][MAX_TERMS];
    bit [23:0]  orplane    [TILES][8];
    bit [1:0]   seq_ctrl   [TILES][4];
    bit [7:0]   seq_window [TILES][4];
    bit [7:0]   seq_retry  [TILES][4];
    bit [6:0]   hsel       [TILES][LANES];
    bit [2:0]   hctl       [TILES][LANES];

    bit [159:0] delay_mask  [TILES][8];
    bit [31:0]  east_enable [TILES];
    bit [31:0]  west_enable [TILES];
    bit [31:0]  source_east [TILES];

    // TILE STATE
    bit [127:0] tap_reg      [TILES];
    bit [31:0]  hub_in       [TILES];
    bit [159:0] line         [TILES][8];   // stages 1 to 7, stage 0 is the source register
    bit [159:0] snapshot     [TILES];
    bit [47:0]  selection    [TILES];
    bit [7:0]   cond         [TILES];
    bit [7:0]   window_count [TILES][4];
    bit [7:0]   retry_count  [TILES][4];
    bit [31:0]  hub_out      [TILES];

    // TOP STATE
    bit         clamped;
    bit [31:0]  east_link_low;    // channel between tiles 2 and 3
    bit [31:0]  east_link_high;   // channel between tiles 5 and 6
    bit [31:0]  west_link_low;
    bit [31:0]  west_link_high;
    bit [63:0]  transport1;
    bit [63:0]  transport2;
    bit         flush_req;
    bit [63:0]  sticky;

    // TOP REGISTERS
    bit [63:0]  rec_enable;
    bit [63:0]  cap_trig;
    bit [7:0]   cap_post;
    bit         pwr_ctrl;

    // LINK WIRES OF THE CURRENT CYCLE
    bit [31:0]  east_before [TILES];
    bit [31:0]  west_before [TILES];
    bit [31:0]  east_wire_low;
    bit [31:0]  east_wire_high;
    bit [31:0]  west_wire_low;
    bit [31:0]  west_wire_high;
    bit [31:0]  west_end;

    // CAPTURE HISTORY
    longint     cycle;
    longint     hist_cycle [HISTORY];
    bit [63:0]  hist_cond  [HISTORY];
    bit [31:0]  hist_link  [HISTORY];

    function new();
      pterms = 16;
      reset_all();
    endfunction

    function void reset_tiles();
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < SOURCES; i++)
          delay[t][i] = 0;
        for (int m = 0; m < INPUTS; m++)
          xsel[t][m] = 0;
        for (int j = 0; j < MAX_TERMS; j++) begin
          care[t][j] = 0;
          value[t][j] = 0;
        end
        for (int k = 0; k < 8; k++) begin
          orplane[t][k] = 0;
          line[t][k] = 0;
        end
        for (int s = 0; s < 4; s++) begin
          seq_ctrl[t][s] = 0;
          seq_window[t][s] = 0;
          seq_retry[t][s] = 0;
          window_count[t][s] = 0;
          retry_count[t][s] = 0;
        end
        for (int l = 0; l < LANES; l++) begin
          hsel[t][l] = 0;
          hctl[t][l] = 0;
        end
        tap_reg[t] = 0;
        hub_in[t] = 0;
        snapshot[t] = 0;
        selection[t] = 0;
        cond[t] = 0;
        hub_out[t] = 0;
        derive(t);
      end
    endfunction

    function void reset_all();
      reset_tiles();
      clamped = 1;
      east_link_low = 0;
      east_link_high = 0;
      west_link_low = 0;
      west_link_high = 0;
      transport1 = 0;
      transport2 = 0;
      flush_req = 0;
      sticky = 0;
      rec_enable = 0;
      cap_trig = 0;
      cap_post = 0;
      pwr_ctrl = 0;
      cycle = 0;
      for (int i = 0; i < HISTORY; i++) begin
        hist_cycle[i] = -1;
        hist_cond[i] = 0;
        hist_link[i] = 0;
      end
      compute_links();
    endfunction

    function void derive(int t);
      for (int k = 0; k < 8; k++)
        delay_mask[t][k] = 0;
      for (int i = 0; i < SOURCES; i++)
        delay_mask[t][delay[t][i]][i] = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        east_enable[t][l] = hctl[t][l][0];
        west_enable[t][l] = hctl[t][l][1];
        source_east[t][l] = hctl[t][l][2];
      end
    endfunction

    function bit [23:0] term_mask();
      return 24'((32'd1 << pterms) - 1);
    endfunction

    // HUB LINKS
    function void compute_links();
      bit [31:0] lane;
      bit [31:0] enable;
      bit [31:0] drive;
      lane = 0;
      for (int t = 0; t < TILES; t++) begin
        if (t == 3)
          lane = east_link_low;
        if (t == 6)
          lane = east_link_high;
        east_before[t] = lane;
        enable = clamped ? 32'd0 : east_enable[t];
        drive = clamped ? 32'd0 : hub_out[t];
        lane = (lane & ~enable) | (drive & enable);
        if (t == 2)
          east_wire_low = lane;
        if (t == 5)
          east_wire_high = lane;
      end
      lane = 0;
      for (int t = TILES - 1; t >= 0; t--) begin
        if (t == 5)
          lane = west_link_high;
        if (t == 2)
          lane = west_link_low;
        west_before[t] = lane;
        enable = clamped ? 32'd0 : west_enable[t];
        drive = clamped ? 32'd0 : hub_out[t];
        lane = (lane & ~enable) | (drive & enable);
        if (t == 6)
          west_wire_high = lane;
        if (t == 3)
          west_wire_low = lane;
      end
      west_end = lane;
    endfunction

    // ONE FAB_CLK EDGE
    // Taps are the values present in the cycle that ends at this edge.
    function void step(bit [511:0] core, bit [511:0] uncore, longint edge_number);
      bit [63:0]  conds_now;
      bit [159:0] source;
      bit [159:0] snap;
      bit [47:0]  chosen;
      bit [23:0]  terms;
      bit [7:0]   planes;
      bit [7:0]   next_cond;
      bit [31:0]  next_hub_out;
      bit         a;
      bit         b;
      bit         primary;
      bit         secondary;
      bit         flush_next;

      compute_links();
      for (int t = 0; t < TILES; t++)
        conds_now[8*t +: 8] = clamped ? 8'd0 : cond[t];

      for (int t = 0; t < TILES; t++) begin
        source = {hub_in[t], tap_reg[t]};
        snap = source & delay_mask[t][0];
        for (int k = 1; k < 8; k++)
          snap |= line[t][k] & delay_mask[t][k];

        for (int m = 0; m < INPUTS; m++)
          chosen[m] = xsel[t][m] < SOURCES ? snapshot[t][xsel[t][m]] : 1'b0;

        terms = 0;
        for (int j = 0; j < pterms; j++)
          terms[j] = ((selection[t] ^ value[t][j]) & care[t][j]) == 48'd0;
        for (int k = 0; k < 8; k++)
          planes[k] = |(terms & orplane[t][k]);

        for (int s = 0; s < 4; s++) begin
          a = planes[2*s];
          b = planes[2*s+1];
          primary = seq_ctrl[t][s][0] ? (b && window_count[t][s] != 0) : a;
          secondary = seq_ctrl[t][s][1] ? (primary && retry_count[t][s] != 0) : b;
          next_cond[2*s] = primary;
          next_cond[2*s+1] = secondary;
          if (a)
            window_count[t][s] = seq_window[t][s];
          else if (window_count[t][s] != 0)
            window_count[t][s]--;
          if (primary)
            retry_count[t][s] = seq_retry[t][s];
          else if (retry_count[t][s] != 0)
            retry_count[t][s]--;
        end

        for (int l = 0; l < LANES; l++)
          next_hub_out[l] = tap_reg[t][hsel[t][l]];

        for (int k = 7; k > 1; k--)
          line[t][k] = line[t][k-1];
        line[t][1] = source;
        snapshot[t] = snap;
        selection[t] = chosen;
        cond[t] = next_cond;
        hub_out[t] = next_hub_out;
        tap_reg[t] = {uncore[64*t +: 64], core[64*t +: 64]};
        hub_in[t] = (west_before[t] & source_east[t]) | (east_before[t] & ~source_east[t]);
      end

      flush_next = |(transport2 & rec_enable);
      sticky |= transport2 & rec_enable;
      transport2 = transport1;
      transport1 = conds_now;
      flush_req = flush_next;
      east_link_low = east_wire_low;
      east_link_high = east_wire_high;
      west_link_low = west_wire_low;
      west_link_high = west_wire_high;

      cycle = edge_number;
      compute_links();
      hist_cycle[cycle % HISTORY] = cycle;
      hist_cond[cycle % HISTORY] = transport2;
      hist_link[cycle % HISTORY] = west_end;
    endfunction

    function bit has_history(longint at);
      return at >= 0 && hist_cycle[at % HISTORY] == at;
    endfunction

    // POWER
    function void power_down();
      reset_tiles();
      clamped = 1;
    endfunction

    function void power_up();
      clamped = 0;
    endfunction

    // TILE REGISTER MAP
    function void write_tile(int t, int address, bit [7:0] data);
      int j;
      int b;
      if (address < 'h0A0) begin
        delay[t][address] = data[2:0];
      end else if (address < 'h0D0) begin
        xsel[t][address - 'h0A0] = data;
      end else if (address >= 'h100 && address < 'h280) begin
        j = (address - 'h100) >> 4;
        b = address & 'hF;
        if (j < pterms && b < 6)
          care[t][j][8*b +: 8] = data;
        else if (j < pterms && b >= 8 && b < 14)
          value[t][j][8*(b-8) +: 8] = data;
      end else if (address >= 'h300 && address < 'h320) begin
        b = address & 3;
        if (b < 3)
          orplane[t][(address - 'h300) >> 2][8*b +: 8] = data & term_mask()[8*b +: 8];
      end else if (address >= 'h320 && address < 'h330) begin
        case (address & 3)
          0: seq_ctrl[t][(address - 'h320) >> 2] = data[1:0];
          1: seq_window[t][(address - 'h320) >> 2] = data;
          2: seq_retry[t][(address - 'h320) >> 2] = data;
          default: ;
        endcase
      end else if (address >= 'h340 && address < 'h380) begin
        if (address[0])
          hctl[t][(address - 'h340) >> 1] = data[2:0];
        else
          hsel[t][(address - 'h340) >> 1] = data[6:0];
      end
      derive(t);
    endfunction

    // Registers whose read value follows from the writes alone.
    function bit tile_static(int address);
      return address != 'h3F1;
    endfunction

    function bit [7:0] read_tile(int t, int address);
      int j;
      int b;
      if (address < 'h0A0)
        return {5'd0, delay[t][address]};
      if (address < 'h0D0)
        return xsel[t][address - 'h0A0];
      if (address >= 'h100 && address < 'h280) begin
        j = (address - 'h100) >> 4;
        b = address & 'hF;
        if (j < pterms && b < 6)
          return care[t][j][8*b +: 8];
        if (j < pterms && b >= 8 && b < 14)
          return value[t][j][8*(b-8) +: 8];
        return 0;
      end
      if (address >= 'h300 && address < 'h320) begin
        b = address & 3;
        return b < 3 ? orplane[t][(address - 'h300) >> 2][8*b +: 8] : 8'd0;
      end
      if (address >= 'h320 && address < 'h330) begin
        case (address & 3)
          0: return {6'd0, seq_ctrl[t][(address - 'h320) >> 2]};
          1: return seq_window[t][(address - 'h320) >> 2];
          2: return seq_retry[t][(address - 'h320) >> 2];
          default: return 0;
        endcase
      end
      if (address >= 'h340 && address < 'h380)
        return address[0] ? {5'd0, hctl[t][(address - 'h340) >> 1]} : {1'b0, hsel[t][(address - 'h340) >> 1]};
      if (address == 'h3F0)
        return 8'(pterms);
      if (address == 'h3F1)
        return clamped ? 8'd0 : cond[t];
      return 0;
    endfunction

    // TOP REGISTER MAP
    function void write_top(int address, bit [7:0] data);
      if (address == 'h010)
        pwr_ctrl = data[0];
      else if (address >= 'h020 && address < 'h028)
        rec_enable[8*(address - 'h020) +: 8] = data;
      else if (address >= 'h028 && address < 'h030)
        sticky[8*(address - 'h028) +: 8] &= ~data;
      else if (address == 'h042)
        cap_post = data;
      else if (address >= 'h048 && address < 'h050)
        cap_trig[8*(address - 'h048) +: 8] = data;
    endfunction

    function bit top_static(int address);
      return !(address == 'h011 || (address >= 'h028 && address < 'h030) || address == 'h041 || address == 'h043 || address == 'h051);
    endfunction

    function bit [7:0] read_top(int address);
      if (address == 'h000)
        return 8'hD7;
      if (address == 'h001)
        return 8'(pterms);
      if (address == 'h010)
        return {7'd0, pwr_ctrl};
      if (address >= 'h020 && address < 'h028)
        return rec_enable[8*(address - 'h020) +: 8];
      if (address >= 'h028 && address < 'h030)
        return sticky[8*(address - 'h028) +: 8];
      if (address == 'h042)
        return cap_post;
      if (address >= 'h048 && address < 'h050)
        return cap_trig[8*(address - 'h048) +: 8];
      return 0;
    endfunction

    // Or-plane outputs of tile t with all sources at 0, used to keep configuration steps quiet.
    function bit [7:0] planes_at_rest(int t);
      bit [23:0] terms;
      bit [7:0]  planes;
      bit [47:0] rest;
      terms = 0;
      for (int m = 0; m < INPUTS; m++)
        rest[m] = 1'b0;
      for (int j = 0; j < pterms; j++)
        terms[j] = ((rest ^ value[t][j]) & care[t][j]) == 48'd0;
      for (int k = 0; k < 8; k++)
        planes[k] = |(terms & orplane[t][k]);
      return planes;
    endfunction

  endclass

endpackage
