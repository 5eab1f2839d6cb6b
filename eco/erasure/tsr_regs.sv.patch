--- rtl/tsr_regs.sv
+++ rtl/tsr_regs.sv
@@ -21,6 +21,7 @@
   output logic                 s_axi_rvalid,
   input  logic                 s_axi_rready,
   output logic                 irq,
+  output logic [7:0]           erase_threshold,
 
   // core domain
   input  logic                 clk,
@@ -117,6 +118,7 @@
     .core_error        (core_error),
     .core_read_data    (core_read_data),
     .desc_start        (desc_start),
+    .erase_threshold   (erase_threshold),
     .irq_status        (irq_status)
   );
 
