--- rtl/tsr.sv
+++ rtl/tsr.sv
@@ -78,6 +78,7 @@
   logic                 event_telegram_done;
   logic                 report_valid;
   logic [31:0]          report;
+  logic [7:0]           erase_threshold;
   logic [3:0]           slot_state;
 
   logic                 window_valid;
@@ -330,7 +331,8 @@
     .pass_llr            (pass_llr),
     .token_valid         (token_valid),
     .token               (token),
-    .token_ready         (token_ready)
+    .token_ready         (token_ready),
+    .erase_threshold     (erase_threshold)
   );
 
   // registers
@@ -356,6 +358,7 @@
     .s_axi_rvalid        (s_axi_rvalid),
     .s_axi_rready        (s_axi_rready),
     .irq                 (irq),
+    .erase_threshold     (erase_threshold),
     .clk                 (core_clk),
     .rst_n               (rst_n),
     .scan_en             (scan_en),
