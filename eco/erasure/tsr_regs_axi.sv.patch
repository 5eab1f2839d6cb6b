--- rtl/tsr_regs_axi.sv
+++ rtl/tsr_regs_axi.sv
@@ -35,6 +35,7 @@
 
   // registers shared with the core domain
   output logic [31:0] desc_start,
+  output logic [7:0]  erase_threshold,
   input  logic [7:0]  irq_status
 );
 
@@ -101,6 +102,7 @@
       ID: local_read_data = ID_VALUE;
       IRQ_ENABLE: local_read_data = {24'd0, irq_enable};
       DESC_START: local_read_data = desc_start;
+      ERASE_THRESHOLD: local_read_data = {24'd0, erase_threshold};
       default: local_read_data = 32'd0;
     endcase
   end
@@ -228,6 +230,7 @@
     if (!rst_n) begin
       irq_enable <= 8'd0;
       desc_start <= 32'd0;
+      erase_threshold <= 8'd0;
     end else if (state == ACCEPT && core_write && local_target) begin
       if (core_address[3:0] == IRQ_ENABLE) begin
         irq_enable <= core_write_data[7:0];
@@ -235,6 +238,9 @@
       if (core_address[3:0] == DESC_START) begin
         desc_start <= core_write_data;
       end
+      if (core_address[3:0] == ERASE_THRESHOLD) begin
+        erase_threshold <= core_write_data[7:0];
+      end
     end
   end
 
