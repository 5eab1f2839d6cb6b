--- rtl/tsr_combiner.sv
+++ rtl/tsr_combiner.sv
@@ -27,7 +27,10 @@
   input  logic [7:0]            pass_llr,
   input  logic                  token_valid,
   input  tsr_pkg::token_t       token,
-  output logic                  token_ready
+  output logic                  token_ready,
+
+  // AXI-domain register, taken at the combine start
+  input  logic [7:0]            erase_threshold
 );
 
   import tsr_pkg::*;
@@ -138,7 +141,8 @@
       current_slot <= token.slot;
       current_burst <= token.burst;
       current_flags <= {token.late, token.dropped, token.saturated};
-      weight <= best_sinr[7:4];
+      // a burst under the erasure threshold is combined with weight 0, which leaves its bytes as they are
+      weight <= best_sinr < erase_threshold ? 4'd0 : best_sinr[7:4];
     end else if (combine_active) begin
       combine_step <= combine_step + 5'd1;
       if (combine_finish) begin
