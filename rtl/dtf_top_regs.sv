// Top registers (ring UNIT 0) on the ring node's register bus.
module dtf_top_regs #(
  parameter int PTERMS = dtf_pkg::PTERMS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic [7:0]  reg_rdata,
  // power
  output logic        pwr_on,
  input  logic        pwr_fault,         // pulse from the sequencer
  input  logic        pwr_status_on,
  input  logic        pwr_busy,
  input  logic        pwr_good,
  input  logic        pwr_req,
  // recovery
  output logic [7:0]  rec_enable_write,
  output logic [63:0] rec_sticky_clear,
  input  logic [63:0] rec_enable,
  input  logic [63:0] rec_sticky,
  // capture
  output logic        cap_arm,
  output logic        cap_read,
  output logic        cap_abort,
  output logic [7:0]  cap_post,
  output logic [63:0] cap_trig,
  input  logic [6:0]  cap_status,
  input  logic [7:0]  cap_wptr,
  // memory BIST
  output logic        bist_start,
  input  logic [3:0]  bist_status
);

  localparam logic [7:0] ID_VALUE     = 8'hD7;
  localparam logic [7:0] PTERMS_VALUE = 8'(PTERMS);

  // ADDRESSES
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_PTERMS      = 16'h0001;
  localparam logic [15:0] ADDR_PWR_CTRL    = 16'h0010;
  localparam logic [15:0] ADDR_PWR_STATUS  = 16'h0011;
  localparam logic [15:0] ADDR_REC_ENABLE  = 16'h0020;
  localparam logic [15:0] ADDR_REC_STICKY  = 16'h0028;
  localparam logic [15:0] ADDR_CAP_CTRL    = 16'h0040;
  localparam logic [15:0] ADDR_CAP_STATUS  = 16'h0041;
  localparam logic [15:0] ADDR_CAP_POST    = 16'h0042;
  localparam logic [15:0] ADDR_CAP_WPTR    = 16'h0043;
  localparam logic [15:0] ADDR_CAP_TRIG    = 16'h0048;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0050;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0051;

  logic        pwr_on_q;
  logic        fault_q;
  logic [7:0]  cap_post_q;
  logic [63:0] cap_trig_q;

  logic        tile_group;        // address bits 2:0 select the tile
  logic [2:0]  tile;
  logic [15:0] group_addr;

  assign tile       = reg_addr[2:0];
  assign group_addr = {reg_addr[15:3], 3'b000};
  assign tile_group = (group_addr == ADDR_REC_ENABLE)
                   || (group_addr == ADDR_REC_STICKY)
                   || (group_addr == ADDR_CAP_TRIG);

  // WRITE STROBES
  always_comb begin
    rec_enable_write = '0;
    rec_sticky_clear = '0;
    for (int t = 0; t < 8; t++) begin
      if (reg_write && group_addr == ADDR_REC_ENABLE && tile == 3'(t)) begin
        rec_enable_write[t] = 1'b1;
      end
      if (reg_write && group_addr == ADDR_REC_STICKY && tile == 3'(t)) begin
        rec_sticky_clear[8*t +: 8] = reg_wdata;
      end
    end
  end

  assign cap_arm    = reg_write && (reg_addr == ADDR_CAP_CTRL) && reg_wdata[0];
  assign cap_read   = reg_write && (reg_addr == ADDR_CAP_CTRL) && reg_wdata[1];
  assign cap_abort  = reg_write && (reg_addr == ADDR_CAP_CTRL) && reg_wdata[2];
  assign bist_start = reg_write && (reg_addr == ADDR_BIST_CTRL) && reg_wdata[0];

  // CONTROL REGISTERS
  // A power fault clears ON even when software writes it in the same cycle,
  // so the fault is never hidden by a late request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_on_q   <= 1'b0;
      fault_q    <= 1'b0;
      cap_post_q <= '0;
      cap_trig_q <= '0;
    end else begin
      if (pwr_fault) begin
        pwr_on_q <= 1'b0;
      end else if (reg_write && reg_addr == ADDR_PWR_CTRL) begin
        pwr_on_q <= reg_wdata[0];
      end

      if (pwr_fault) begin
        fault_q <= 1'b1;
      end else if (reg_write && reg_addr == ADDR_PWR_STATUS && reg_wdata[4]) begin
        fault_q <= 1'b0;
      end

      if (reg_write && reg_addr == ADDR_CAP_POST) begin
        cap_post_q <= reg_wdata;
      end

      // Each byte has its own enable. A variable part-select here left
      // unknown bits in the netlist that Yosys writes, and random values
      // for them then dropped the write in simulations of that netlist.
      for (int t = 0; t < 8; t++) begin
        if (reg_write && group_addr == ADDR_CAP_TRIG && tile == 3'(t)) begin
          cap_trig_q[8*t +: 8] <= reg_wdata;
        end
      end
    end
  end

  assign pwr_on   = pwr_on_q;
  assign cap_post = cap_post_q;
  assign cap_trig = cap_trig_q;

  // READ-BACK
  always_comb begin
    reg_rdata = '0;
    if (tile_group) begin
      case (group_addr)
        ADDR_REC_ENABLE: reg_rdata = rec_enable[8*tile +: 8];
        ADDR_REC_STICKY: reg_rdata = rec_sticky[8*tile +: 8];
        default:         reg_rdata = cap_trig_q[8*tile +: 8];
      endcase
    end else begin
      case (reg_addr)
        ADDR_ID:          reg_rdata = ID_VALUE;
        ADDR_PTERMS:      reg_rdata = PTERMS_VALUE;
        ADDR_PWR_CTRL:    reg_rdata = {7'd0, pwr_on_q};
        ADDR_PWR_STATUS:  reg_rdata = {3'd0, fault_q, pwr_req, pwr_good, pwr_busy, pwr_status_on};
        ADDR_CAP_STATUS:  reg_rdata = {1'b0, cap_status};
        ADDR_CAP_POST:    reg_rdata = cap_post_q;
        ADDR_CAP_WPTR:    reg_rdata = cap_wptr;
        ADDR_BIST_STATUS: reg_rdata = {4'd0, bist_status};
        default:          reg_rdata = '0;
      endcase
    end
  end

endmodule
