--- a/rtl/dtf_ring_node.sv
+++ b/rtl/dtf_ring_node.sv
@@ -15,6 +15,7 @@
   input  logic        ret_frame,
   input  logic [7:0]  ret_data,
   input  logic        quiesce,
+  input  logic        power_fault,      // the sequencer acts on a fall of trig_pwr_good with ON set
   output logic        ring_idle,
   output logic        reg_write,
   output logic [15:0] reg_addr,
@@ -362,8 +363,6 @@
   logic                discard;
   logic                sending;        // words 1 to 3 of the frame still to go
   logic [1:0]          send_word;
-  logic                send_top;
-  logic                send_write;
   logic [7:0]          send_address_high;
   logic [7:0]          send_address_low;
   logic [7:0]          send_value;
@@ -381,27 +380,21 @@
     if (!fab_rst_n) begin
       sending <= 1'b0;
       send_word <= 2'd0;
-      send_top <= 1'b0;
-      send_write <= 1'b0;
       send_address_high <= 8'd0;
       send_address_low <= 8'd0;
       send_value <= 8'd0;
       inj_valid <= 1'b0;
       inj_frame <= 1'b0;
       inj_data <= 8'd0;
-      reg_write <= 1'b0;
     end else if (start) begin
       sending <= 1'b1;
       send_word <= 2'd1;
-      send_top <= head_top;
-      send_write <= head_control[7];
       send_address_high <= request_head[23:16];
       send_address_low <= request_head[15:8];
       send_value <= request_head[7:0];
       inj_valid <= 1'b1;
       inj_frame <= 1'b1;
-      inj_data <= {head_control[7], head_top, head_tag[1:0], head_control[3:0]};
-      reg_write <= 1'b0;
+      inj_data <= {head_control[7], 1'b0, head_tag[1:0], head_control[3:0]};
     end else if (sending) begin
       sending <= send_word != 2'd3;
       send_word <= send_word + 2'd1;
@@ -410,25 +403,18 @@
       case (send_word)
         2'd1: inj_data <= send_address_high;
         2'd2: inj_data <= send_address_low;
-        default: inj_data <= send_top && !send_write ? reg_rdata : send_value;
+        default: inj_data <= send_value;
       endcase
-      reg_write <= send_word == 2'd3 && send_top && send_write;
     end else begin
       inj_valid <= 1'b0;
       inj_frame <= 1'b0;
       inj_data <= 8'd0;
-      reg_write <= 1'b0;
     end
   end
 
-  // TOP REGISTERS
-  // Frames for the top run on the internal ring like any other, already
-  // accepted, so their answers return by the same path.
-  assign reg_addr = {send_address_high, send_address_low};
-  assign reg_wdata = send_value;
-
   // TAGS IN FLIGHT
   logic [TAG_BITS-1:0] tag_queue [4];
+  logic [3:0]          tag_top;         // frame for the top, executed on its return
   logic [3:0]          tag_keep;        // cleared by a FIFO clear, so those answers are dropped
   logic [2:0]          tag_write_index;
   logic [2:0]          tag_read_index;
@@ -441,19 +427,26 @@
       for (int i = 0; i < 4; i++) begin
         tag_queue[i] <= '0;
       end
+      tag_top <= 4'd0;
       tag_keep <= 4'd0;
       tag_write_index <= 3'd0;
       tag_read_index <= 3'd0;
     end else begin
       if (start) begin
         tag_queue[tag_write_index[1:0]] <= head_tag;
+        tag_top[tag_write_index[1:0]] <= head_top;
         tag_keep[tag_write_index[1:0]] <= 1'b1;
         tag_write_index <= tag_write_index + 3'd1;
       end
-      if (return_control && return_found) begin
+      // Frames that the clamps dropped never return. Once the ring is
+      // reported empty their tags are dropped too, so that a later frame
+      // with the same low tag bits is never matched to one of them.
+      if (ring_idle) begin
+        tag_read_index <= tag_write_index;
+      end else if (return_control && return_found) begin
         tag_read_index <= return_index + 3'd1;
       end
-      if (fab_clear) begin
+      if (fab_clear || power_fault) begin
         tag_keep <= 4'd0;
       end
     end
@@ -466,12 +459,18 @@
   logic [1:0]          return_word;     // next word of the returning frame, 0 between frames
   logic                return_keep;
   logic [TAG_BITS-1:0] return_tag;
+  logic                return_top;
+  logic                return_write;
   logic                return_accepted;
+  logic [7:0]          return_address_high;
+  logic [7:0]          return_address_low;
   logic                answer_push;
   logic                answer_full;
+  logic                answer_accepted_in;
+  logic [7:0]          answer_data_in;
 
   assign return_control = ret_valid_q && ret_frame_q;
-  assign answer_push = ret_valid_q && !ret_frame_q && return_word == 2'd3 && return_keep && !fab_halt && !answer_full;
+  assign answer_push = ret_valid_q && !ret_frame_q && return_word == 2'd3 && return_keep && !fab_halt && !answer_full && !power_fault;
 
   // Returning frame lookup
   // CTL bits 5:4 carry the low tag bits round the internal ring. A frame
@@ -503,7 +502,11 @@
       return_word <= 2'd0;
       return_keep <= 1'b0;
       return_tag <= '0;
+      return_top <= 1'b0;
+      return_write <= 1'b0;
       return_accepted <= 1'b0;
+      return_address_high <= 8'd0;
+      return_address_low <= 8'd0;
     end else begin
       ret_valid_q <= ret_valid;
       ret_frame_q <= ret_frame;
@@ -512,16 +515,45 @@
         return_word <= 2'd1;
         return_keep <= return_found && tag_keep[return_index[1:0]];
         return_tag <= tag_queue[return_index[1:0]];
+        return_top <= tag_top[return_index[1:0]];
+        return_write <= ret_data_q[7];
         return_accepted <= ret_data_q[6];
       end else if (ret_valid_q && return_word != 2'd0) begin
         return_word <= return_word + 2'd1;
       end
-      if (fab_clear) begin
+      if (ret_valid_q && !ret_frame_q && return_word == 2'd1) begin
+        return_address_high <= ret_data_q;
+      end
+      if (ret_valid_q && !ret_frame_q && return_word == 2'd2) begin
+        return_address_low <= ret_data_q;
+      end
+      if (fab_clear || power_fault) begin
         return_keep <= 1'b0;
       end
     end
   end
 
+  // TOP REGISTERS
+  // A frame for the top is executed when it has come back whole and its
+  // answer is taken, so a frame that the clamps drop inside a tile is never
+  // executed. On a power fault no frame still in the internal ring is
+  // executed, so that a write sent before the fault cannot undo it (a clear
+  // of FAULT, a set of ON). The write takes effect at the next edge, with
+  // the address and DATA word of this frame still held.
+  assign reg_addr = {return_address_high, return_address_low};
+  assign answer_accepted_in = return_accepted || return_top;
+  assign answer_data_in = return_top && !return_write ? reg_rdata : ret_data_q;
+
+  always_ff @(posedge fab_clk) begin
+    if (!fab_rst_n) begin
+      reg_write <= 1'b0;
+      reg_wdata <= 8'd0;
+    end else begin
+      reg_write <= answer_push && return_top && return_write;
+      reg_wdata <= ret_data_q;
+    end
+  end
+
   // ANSWER FIFO
   dtf_async_fifo #(
     .WIDTH     (ANSWER_WIDTH),
@@ -530,7 +562,7 @@
     .write_clk    (fab_clk),
     .write_clear  (fab_clear),
     .write_enable (answer_push),
-    .write_data   ({return_tag, return_accepted, ret_data_q}),
+    .write_data   ({return_tag, answer_accepted_in, answer_data_in}),
     .write_full   (answer_full),
     .read_clk     (ring_clk),
     .read_clear   (ring_clear),
@@ -552,7 +584,7 @@
       end else if (quiet_count != 6'(QUIET_CYCLES)) begin
         quiet_count <= quiet_count + 6'd1;
       end
-      ring_idle <= quiesce && quiet_count == 6'(QUIET_CYCLES);
+      ring_idle <= quiesce && !inj_valid && quiet_count == 6'(QUIET_CYCLES);
     end
   end
 
--- a/rtl/dtf_top.sv
+++ b/rtl/dtf_top.sv
@@ -466,6 +466,7 @@
     .ret_frame     (return_frame_q[1]),
     .ret_data      (return_data_q[1]),
     .quiesce       (quiesce),
+    .power_fault   (pwr_fault),
     .ring_idle     (ring_idle),
     .reg_write     (reg_write),
     .reg_addr      (reg_addr),
