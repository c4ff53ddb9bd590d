--- a/model/dtf_model.sv
+++ b/model/dtf_model.sv
@@ -65,12 +65,14 @@
     bit [63:0]  transport2;
     bit         flush_req;
     bit [63:0]  sticky;
+    bit [7:0]   holdoff_count;
 
     // TOP REGISTERS
     bit [63:0]  rec_enable;
     bit [63:0]  cap_trig;
     bit [7:0]   cap_post;
     bit         pwr_ctrl;
+    bit [7:0]   rec_holdoff;
 
     // LINK WIRES OF THE CURRENT CYCLE
     bit [31:0]  east_before [TILES];
@@ -138,7 +140,9 @@
       transport2 = 0;
       flush_req = 0;
       sticky = 0;
+      holdoff_count = 0;
       rec_enable = 0;
+      rec_holdoff = 0;
       cap_trig = 0;
       cap_post = 0;
       pwr_ctrl = 0;
@@ -272,8 +276,12 @@
         hub_in[t] = (west_before[t] & source_east[t]) | (east_before[t] & ~source_east[t]);
       end
 
-      flush_next = |(transport2 & rec_enable);
+      flush_next = |(transport2 & rec_enable) && holdoff_count == 0;
       sticky |= transport2 & rec_enable;
+      if (flush_next)
+        holdoff_count = rec_holdoff;
+      else if (holdoff_count != 0)
+        holdoff_count--;
       transport2 = transport1;
       transport1 = conds_now;
       flush_req = flush_next;
@@ -388,6 +396,8 @@
         rec_enable[8*(address - 'h020) +: 8] = data;
       else if (address >= 'h028 && address < 'h030)
         sticky[8*(address - 'h028) +: 8] &= ~data;
+      else if (address == 'h030)
+        rec_holdoff = data;
       else if (address == 'h042)
         cap_post = data;
       else if (address >= 'h048 && address < 'h050)
@@ -403,12 +413,16 @@
         return 8'hD7;
       if (address == 'h001)
         return 8'(pterms);
+      if (address == 'h002)
+        return 8'h11;
       if (address == 'h010)
         return {7'd0, pwr_ctrl};
       if (address >= 'h020 && address < 'h028)
         return rec_enable[8*(address - 'h020) +: 8];
       if (address >= 'h028 && address < 'h030)
         return sticky[8*(address - 'h028) +: 8];
+      if (address == 'h030)
+        return rec_holdoff;
       if (address == 'h042)
         return cap_post;
       if (address >= 'h048 && address < 'h050)
