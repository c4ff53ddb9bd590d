package dtf_tb_pkg;

  import dtf_model_pkg::*;

  localparam int RING_DELAY = 24;

  // TOP REGISTERS
  localparam int TOP_ID      = 'h000;
  localparam int TOP_PTERMS  = 'h001;
  localparam int PWR_CTRL    = 'h010;
  localparam int PWR_STATUS  = 'h011;
  localparam int REC_ENABLE  = 'h020;
  localparam int REC_STICKY  = 'h028;
  localparam int CAP_CTRL    = 'h040;
  localparam int CAP_STATUS  = 'h041;
  localparam int CAP_POST    = 'h042;
  localparam int CAP_WPTR    = 'h043;
  localparam int CAP_TRIG    = 'h048;
  localparam int BIST_CTRL   = 'h050;
  localparam int BIST_STATUS = 'h051;

  // TILE REGISTERS
  localparam int DELAY_BASE   = 'h000;
  localparam int XSEL_BASE    = 'h0A0;
  localparam int CARE_BASE    = 'h100;
  localparam int VALUE_BASE   = 'h108;
  localparam int ORPLANE_BASE = 'h300;
  localparam int SEQ_CTRL     = 'h320;
  localparam int SEQ_WINDOW   = 'h321;
  localparam int SEQ_RETRY    = 'h322;
  localparam int HSEL_BASE    = 'h340;
  localparam int HCTL_BASE    = 'h341;
  localparam int TILE_PTERMS  = 'h3F0;
  localparam int TILE_COND    = 'h3F1;

  localparam bit [7:0] ARM   = 8'h01;
  localparam bit [7:0] READ  = 8'h02;
  localparam bit [7:0] ABORT = 8'h04;

  // CAP_STATUS bits
  localparam int ARMED     = 0;
  localparam int TRIGGERED = 1;
  localparam int DONE      = 2;
  localparam int READING   = 3;
  localparam int ABORTED   = 4;
  localparam int WRAPPED   = 5;
  localparam int PENDING   = 6;

  // frame outcomes
  localparam int EXPECT_AUTO   = 0;
  localparam int EXPECT_ACCEPT = 1;
  localparam int EXPECT_REJECT = 2;
  localparam int EXPECT_EITHER = 3;

  // byte classes on ring_rx_
  localparam int RX_NORMAL = 0;
  localparam int RX_DROP   = 1;
  localparam int RX_ANY    = 2;

  typedef struct packed {
    int       tile;
    int       address;
    bit [7:0] data;
  } setting_t;

  typedef struct packed {
    bit [39:0] bytes;        // byte k at 8k
    int        length;
    int        outcome;
    bit        fabric;
    bit        model_check;
    bit        done;
    bit        lost;
    bit        accepted;
    bit        ambiguous;      // fate unknown: executed or not
    bit        ignore;         // wiped by fab_rst_n whatever its answer
    bit        blinding;       // may move flush_req at a cycle the bench can't see
    bit [7:0]  data_back;
    longint    posted;
    longint    start;
  } frame_t;

  class ring_host;

    frame_t   frames[$];
    int       pending;
    bit [8:0] send_queue[$];
    int       send_frame[$];
    int       send_pos[$];
    longint   cycle;
    bit       tiles_on;
    bit       either;                 // answers may go either way
    int       blinding;
    dtf_model model;

    function new(dtf_model model);
      this.model = model;
    endfunction

    function int auto_outcome(int unit);
      if (either)
        return EXPECT_EITHER;
      if (unit > 8)
        return EXPECT_REJECT;
      if (unit >= 1 && !tiles_on)
        return EXPECT_REJECT;
      return EXPECT_ACCEPT;
    endfunction

    function int post(int unit, int address, bit write, bit [7:0] data,
                      int outcome = EXPECT_AUTO, bit [7:0] hop = 8'd0, int length = 5,
                      bit model_check = 1'b1);
      frame_t f;
      int     id;
      f = '0;
      f.bytes = {data, 8'(address), 8'(address >> 8), {write, 3'b000, 4'(unit)}, hop};
      f.length = length;
      f.fabric = hop == 0 && length == 5;
      f.outcome = (f.fabric && outcome == EXPECT_AUTO) ? auto_outcome(unit) : outcome;
      f.model_check = model_check;
      f.posted = cycle;
      f.start = -1;
      f.blinding = f.fabric && write && ((unit == 0 && ((address >= REC_ENABLE && address < REC_ENABLE + 8) || address == PWR_CTRL))
                                         || (unit >= 1 && unit <= 8 && model.rec_enable[8*(unit-1) +: 8] != 0));
      id = frames.size();
      frames.push_back(f);
      for (int k = 0; k < length; k++) begin
        send_queue.push_back({1'b1, f.bytes[8*k +: 8]});
        send_frame.push_back(id);
        send_pos.push_back(k);
      end
      if (length < 5)
        post_idle(1);
      if (f.blinding)
        blinding++;
      pending++;
      return id;
    endfunction

    function void post_idle(int count);
      for (int k = 0; k < count; k++) begin
        send_queue.push_back({1'b0, 8'($urandom)});
        send_frame.push_back(-1);
        send_pos.push_back(0);
      end
    endfunction

  endclass

endpackage
