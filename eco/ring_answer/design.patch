--- a/design.json
+++ b/design.json
@@ -1,30 +1,30 @@
 {
   "top": "dtf_top",
   "files": [
-    "build/flush_holdoff/src/rtl/dtf_pkg.sv",
-    "build/flush_holdoff/src/rtl/dtf_sync.sv",
-    "build/flush_holdoff/src/rtl/dtf_clock_gate.sv",
-    "build/flush_holdoff/src/rtl/dtf_delay_line.sv",
-    "build/flush_holdoff/src/rtl/dtf_crossbar.sv",
-    "build/flush_holdoff/src/rtl/dtf_match_array.sv",
-    "build/flush_holdoff/src/rtl/dtf_sequencer.sv",
-    "build/flush_holdoff/src/rtl/dtf_hub_port.sv",
-    "build/flush_holdoff/src/rtl/dtf_ring_stop.sv",
-    "build/flush_holdoff/src/rtl/dtf_tile_regs.sv",
-    "build/flush_holdoff/src/rtl/dtf_tile.sv",
-    "build/flush_holdoff/src/rtl/dtf_async_fifo.sv",
-    "build/flush_holdoff/src/rtl/dtf_ring_node.sv",
-    "build/flush_holdoff/src/rtl/dtf_control_pipe.sv",
-    "build/flush_holdoff/src/rtl/dtf_hub_link.sv",
-    "build/flush_holdoff/src/rtl/dtf_clamp.sv",
-    "build/flush_holdoff/src/rtl/dtf_cond_pipe.sv",
-    "build/flush_holdoff/src/rtl/dtf_recovery.sv",
-    "build/flush_holdoff/src/rtl/dtf_sram_256x64.sv",
-    "build/flush_holdoff/src/rtl/dtf_capture.sv",
-    "build/flush_holdoff/src/rtl/dtf_mbist.sv",
-    "build/flush_holdoff/src/rtl/dtf_power_seq.sv",
-    "build/flush_holdoff/src/rtl/dtf_top_regs.sv",
-    "build/flush_holdoff/src/rtl/dtf_top.sv"
+    "build/ring_answer/src/rtl/dtf_pkg.sv",
+    "build/ring_answer/src/rtl/dtf_sync.sv",
+    "build/ring_answer/src/rtl/dtf_clock_gate.sv",
+    "build/ring_answer/src/rtl/dtf_delay_line.sv",
+    "build/ring_answer/src/rtl/dtf_crossbar.sv",
+    "build/ring_answer/src/rtl/dtf_match_array.sv",
+    "build/ring_answer/src/rtl/dtf_sequencer.sv",
+    "build/ring_answer/src/rtl/dtf_hub_port.sv",
+    "build/ring_answer/src/rtl/dtf_ring_stop.sv",
+    "build/ring_answer/src/rtl/dtf_tile_regs.sv",
+    "build/ring_answer/src/rtl/dtf_tile.sv",
+    "build/ring_answer/src/rtl/dtf_async_fifo.sv",
+    "build/ring_answer/src/rtl/dtf_ring_node.sv",
+    "build/ring_answer/src/rtl/dtf_control_pipe.sv",
+    "build/ring_answer/src/rtl/dtf_hub_link.sv",
+    "build/ring_answer/src/rtl/dtf_clamp.sv",
+    "build/ring_answer/src/rtl/dtf_cond_pipe.sv",
+    "build/ring_answer/src/rtl/dtf_recovery.sv",
+    "build/ring_answer/src/rtl/dtf_sram_256x64.sv",
+    "build/ring_answer/src/rtl/dtf_capture.sv",
+    "build/ring_answer/src/rtl/dtf_mbist.sv",
+    "build/ring_answer/src/rtl/dtf_power_seq.sv",
+    "build/ring_answer/src/rtl/dtf_top_regs.sv",
+    "build/ring_answer/src/rtl/dtf_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -35,7 +35,7 @@
   "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "dtf_tb",
-    "files": ["build/flush_holdoff/src/model/dtf_model.sv", "build/flush_holdoff/src/tb/dtf_tb_pkg.sv", "build/flush_holdoff/src/tb/dtf_tb.sv"],
+    "files": ["build/ring_answer/src/model/dtf_model.sv", "build/ring_answer/src/tb/dtf_tb_pkg.sv", "build/ring_answer/src/tb/dtf_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 40,
@@ -43,7 +43,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/interface.rst",
-  "model": "build/flush_holdoff/src/model/dtf_model.sv",
+  "model": "build/ring_answer/src/model/dtf_model.sv",
   "macros": ["fakeram_256x64", "dtf_tile"],
   "platform": "asap7",
   "flow": {"config": "flow/dtf_top/config.mk", "sdc": ["sdc/dtf_top/func.sdc"]},
