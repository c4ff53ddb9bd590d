--- a/rtl/dtf_recovery.sv
+++ b/rtl/dtf_recovery.sv
@@ -1,4 +1,6 @@
 // Recovery register with the flush request, sticky match bits and their enables.
+// Release 1.1: a holdoff counter, loaded from REC_HOLDOFF at the edge that
+// sets flush_req, holds the request at 0 for that many cycles after it.
 module dtf_recovery (
   input  logic        clk,
   input  logic        rst_n,
@@ -6,6 +8,7 @@
   input  logic [7:0]  enable_write,    // one strobe per tile
   input  logic [63:0] sticky_clear,    // write-1-to-clear mask
   input  logic [7:0]  write_data,
+  input  logic [7:0]  holdoff,         // REC_HOLDOFF
   output logic [63:0] enable,
   output logic [63:0] sticky,
   output logic        flush_req
@@ -15,8 +18,14 @@
   logic [63:0] sticky_q;
   logic        flush_q;
   logic [63:0] enabled_match;
+  logic [7:0]  holdoff_q;
+  logic        holdoff_zero;
+  logic        flush_set;
 
   assign enabled_match = cond & enable_q;
+  // An enabled match sets the request only once the holdoff has run out.
+  assign holdoff_zero  = holdoff_q == 8'd0;
+  assign flush_set     = |enabled_match && holdoff_zero;
 
   // ENABLE REGISTERS
   always_ff @(posedge clk) begin
@@ -33,13 +42,27 @@
 
   // STICKY BITS AND FLUSH
   // A match in the same cycle as a clear keeps the bit set, so no match is lost.
+  // Matches in the holdoff still set their sticky bits; only the request is held.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sticky_q <= '0;
       flush_q  <= 1'b0;
     end else begin
       sticky_q <= (sticky_q & ~sticky_clear) | enabled_match;
-      flush_q  <= |enabled_match;
+      flush_q  <= flush_set;
+    end
+  end
+
+  // HOLDOFF COUNTER
+  // Loaded at the edge that sets flush_req, with the register's value before
+  // any write in that cycle, then down to 0 once a cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      holdoff_q <= '0;
+    end else if (flush_set) begin
+      holdoff_q <= holdoff;
+    end else if (!holdoff_zero) begin
+      holdoff_q <= holdoff_q - 8'd1;
     end
   end
 
--- a/rtl/dtf_top.sv
+++ b/rtl/dtf_top.sv
@@ -504,6 +504,7 @@
   logic [63:0] rec_sticky_clear;
   logic [63:0] rec_enable;
   logic [63:0] rec_sticky;
+  logic [7:0]  rec_holdoff;       // REC_HOLDOFF, release 1.1
 
   dtf_recovery u_recovery (
     .clk          (fab_clk),
@@ -512,6 +513,7 @@
     .enable_write (rec_enable_write),
     .sticky_clear (rec_sticky_clear),
     .write_data   (reg_wdata),
+    .holdoff      (rec_holdoff),
     .enable       (rec_enable),
     .sticky       (rec_sticky),
     .flush_req    (flush_req)
@@ -638,6 +640,7 @@
     .rec_sticky_clear (rec_sticky_clear),
     .rec_enable       (rec_enable),
     .rec_sticky       (rec_sticky),
+    .rec_holdoff      (rec_holdoff),
     .cap_arm          (cap_arm),
     .cap_read         (cap_read),
     .cap_abort        (cap_abort),
--- a/rtl/dtf_top_regs.sv
+++ b/rtl/dtf_top_regs.sv
@@ -20,6 +20,7 @@
   output logic [63:0] rec_sticky_clear,
   input  logic [63:0] rec_enable,
   input  logic [63:0] rec_sticky,
+  output logic [7:0]  rec_holdoff,
   // capture
   output logic        cap_arm,
   output logic        cap_read,
@@ -35,14 +36,17 @@
 
   localparam logic [7:0] ID_VALUE     = 8'hD7;
   localparam logic [7:0] PTERMS_VALUE = 8'(PTERMS);
+  localparam logic [7:0] REVISION_VALUE = 8'h11;
 
   // ADDRESSES
   localparam logic [15:0] ADDR_ID          = 16'h0000;
   localparam logic [15:0] ADDR_PTERMS      = 16'h0001;
+  localparam logic [15:0] ADDR_REVISION    = 16'h0002;
   localparam logic [15:0] ADDR_PWR_CTRL    = 16'h0010;
   localparam logic [15:0] ADDR_PWR_STATUS  = 16'h0011;
   localparam logic [15:0] ADDR_REC_ENABLE  = 16'h0020;
   localparam logic [15:0] ADDR_REC_STICKY  = 16'h0028;
+  localparam logic [15:0] ADDR_REC_HOLDOFF = 16'h0030;
   localparam logic [15:0] ADDR_CAP_CTRL    = 16'h0040;
   localparam logic [15:0] ADDR_CAP_STATUS  = 16'h0041;
   localparam logic [15:0] ADDR_CAP_POST    = 16'h0042;
@@ -55,6 +59,7 @@
   logic        fault_q;
   logic [7:0]  cap_post_q;
   logic [63:0] cap_trig_q;
+  logic [7:0]  rec_holdoff_q;
 
   logic        tile_group;        // address bits 2:0 select the tile
   logic [2:0]  tile;
@@ -94,6 +99,7 @@
       fault_q    <= 1'b0;
       cap_post_q <= '0;
       cap_trig_q <= '0;
+      rec_holdoff_q <= '0;
     end else begin
       if (pwr_fault) begin
         pwr_on_q <= 1'b0;
@@ -111,6 +117,10 @@
         cap_post_q <= reg_wdata;
       end
 
+      if (reg_write && reg_addr == ADDR_REC_HOLDOFF) begin
+        rec_holdoff_q <= reg_wdata;
+      end
+
       // Each byte has its own enable. A variable part-select here left
       // unknown bits in the netlist that Yosys writes, and random values
       // for them then dropped the write in simulations of that netlist.
@@ -125,6 +135,7 @@
   assign pwr_on   = pwr_on_q;
   assign cap_post = cap_post_q;
   assign cap_trig = cap_trig_q;
+  assign rec_holdoff = rec_holdoff_q;
 
   // READ-BACK
   always_comb begin
@@ -139,6 +150,8 @@
       case (reg_addr)
         ADDR_ID:          reg_rdata = ID_VALUE;
         ADDR_PTERMS:      reg_rdata = PTERMS_VALUE;
+        ADDR_REVISION:    reg_rdata = REVISION_VALUE;
+        ADDR_REC_HOLDOFF: reg_rdata = rec_holdoff_q;
         ADDR_PWR_CTRL:    reg_rdata = {7'd0, pwr_on_q};
         ADDR_PWR_STATUS:  reg_rdata = {3'd0, fault_q, pwr_req, pwr_good, pwr_busy, pwr_status_on};
         ADDR_CAP_STATUS:  reg_rdata = {1'b0, cap_status};
