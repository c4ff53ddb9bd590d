--- a/design.json
+++ b/design.json
@@ -1,30 +1,30 @@
 {
   "top": "dtf_top",
   "files": [
-    "rtl/dtf_pkg.sv",
-    "rtl/dtf_sync.sv",
-    "rtl/dtf_clock_gate.sv",
-    "rtl/dtf_delay_line.sv",
-    "rtl/dtf_crossbar.sv",
-    "rtl/dtf_match_array.sv",
-    "rtl/dtf_sequencer.sv",
-    "rtl/dtf_hub_port.sv",
-    "rtl/dtf_ring_stop.sv",
-    "rtl/dtf_tile_regs.sv",
-    "rtl/dtf_tile.sv",
-    "rtl/dtf_async_fifo.sv",
-    "rtl/dtf_ring_node.sv",
-    "rtl/dtf_control_pipe.sv",
-    "rtl/dtf_hub_link.sv",
-    "rtl/dtf_clamp.sv",
-    "rtl/dtf_cond_pipe.sv",
-    "rtl/dtf_recovery.sv",
-    "rtl/dtf_sram_256x64.sv",
-    "rtl/dtf_capture.sv",
-    "rtl/dtf_mbist.sv",
-    "rtl/dtf_power_seq.sv",
-    "rtl/dtf_top_regs.sv",
-    "rtl/dtf_top.sv"
+    "build/flush_holdoff/src/rtl/dtf_pkg.sv",
+    "build/flush_holdoff/src/rtl/dtf_sync.sv",
+    "build/flush_holdoff/src/rtl/dtf_clock_gate.sv",
+    "build/flush_holdoff/src/rtl/dtf_delay_line.sv",
+    "build/flush_holdoff/src/rtl/dtf_crossbar.sv",
+    "build/flush_holdoff/src/rtl/dtf_match_array.sv",
+    "build/flush_holdoff/src/rtl/dtf_sequencer.sv",
+    "build/flush_holdoff/src/rtl/dtf_hub_port.sv",
+    "build/flush_holdoff/src/rtl/dtf_ring_stop.sv",
+    "build/flush_holdoff/src/rtl/dtf_tile_regs.sv",
+    "build/flush_holdoff/src/rtl/dtf_tile.sv",
+    "build/flush_holdoff/src/rtl/dtf_async_fifo.sv",
+    "build/flush_holdoff/src/rtl/dtf_ring_node.sv",
+    "build/flush_holdoff/src/rtl/dtf_control_pipe.sv",
+    "build/flush_holdoff/src/rtl/dtf_hub_link.sv",
+    "build/flush_holdoff/src/rtl/dtf_clamp.sv",
+    "build/flush_holdoff/src/rtl/dtf_cond_pipe.sv",
+    "build/flush_holdoff/src/rtl/dtf_recovery.sv",
+    "build/flush_holdoff/src/rtl/dtf_sram_256x64.sv",
+    "build/flush_holdoff/src/rtl/dtf_capture.sv",
+    "build/flush_holdoff/src/rtl/dtf_mbist.sv",
+    "build/flush_holdoff/src/rtl/dtf_power_seq.sv",
+    "build/flush_holdoff/src/rtl/dtf_top_regs.sv",
+    "build/flush_holdoff/src/rtl/dtf_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -35,7 +35,7 @@
   "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "dtf_tb",
-    "files": ["model/dtf_model.sv", "tb/dtf_tb_pkg.sv", "tb/dtf_tb.sv"],
+    "files": ["build/flush_holdoff/src/model/dtf_model.sv", "build/flush_holdoff/src/tb/dtf_tb_pkg.sv", "build/flush_holdoff/src/tb/dtf_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 40,
@@ -43,7 +43,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/interface.rst",
-  "model": "model/dtf_model.sv",
+  "model": "build/flush_holdoff/src/model/dtf_model.sv",
   "macros": ["fakeram_256x64", "dtf_tile"],
   "platform": "asap7",
   "flow": {"config": "flow/dtf_top/config.mk", "sdc": ["sdc/dtf_top/func.sdc"]},
