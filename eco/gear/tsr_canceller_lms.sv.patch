--- rtl/tsr_canceller_lms.sv
+++ rtl/tsr_canceller_lms.sv
@@ -17,6 +17,8 @@
   localparam int DEPTH = tsr_pkg::LMS_DELAY + tsr_pkg::LMS_TAPS - 1;
   localparam int FRAC = tsr_pkg::WEIGHT_FRAC;
   localparam int STEP_SHIFT = tsr_pkg::LMS_STEP_SHIFT;
+  localparam int GEAR_SAMPLES = 64;
+  localparam int GEAR_BIT = $clog2(GEAR_SAMPLES);
   localparam logic signed [35:0] FLOOR_TO_CEILING = 36'sd2 ** FRAC - 36'sd1;
 
   function automatic logic signed [15:0] saturate16(input logic signed [35:0] value);
@@ -36,6 +38,7 @@
   endfunction
 
   logic [3:0]         step;
+  logic [GEAR_BIT:0]  sample_index;
   logic signed [15:0] history_re [DEPTH];
   logic signed [15:0] history_im [DEPTH];
   logic signed [15:0] weight_re [TAPS];
@@ -66,6 +69,15 @@
     step <= {step[2:0], sample};
   end
 
+  // samples of the window, held once the step has halved
+  always_ff @(posedge clk) begin
+    if (start) begin
+      sample_index <= '0;
+    end else if (step[3] && !sample_index[GEAR_BIT]) begin
+      sample_index <= sample_index + 1'b1;
+    end
+  end
+
   // delay line, zero before the window
   always_ff @(posedge clk) begin
     if (start) begin
@@ -149,11 +161,20 @@
   end
 
   // shared multipliers, fed from a register that takes e in the second step and the weights otherwise;
-  // the choice is made ahead of the register to keep the multiplexer out of the product paths
+  // the choice is made ahead of the register to keep the multiplexer out of the product paths, and
+  // from sample 64 on the chosen e is halved behind it, which halves the step; the halving stands in
+  // a module of its own, so that synthesis builds the choice as the base has it and the change to
+  // the routed base is one multiplexer a bit
+  logic signed [15:0] gear_e_re;
+  logic signed [15:0] gear_e_im;
+
+  tsr_gear_halve u_halve_re (.value(next_e_re), .halve(sample_index[GEAR_BIT]), .result(gear_e_re));
+  tsr_gear_halve u_halve_im (.value(next_e_im), .halve(sample_index[GEAR_BIT]), .result(gear_e_im));
+
   always_ff @(posedge clk) begin
     for (int k = 0; k < TAPS; k++) begin
-      operand_re[k] <= step[1] ? next_e_re : next_weight_re[k];
-      operand_im[k] <= step[1] ? next_e_im : next_weight_im[k];
+      operand_re[k] <= step[1] ? gear_e_re : next_weight_re[k];
+      operand_im[k] <= step[1] ? gear_e_im : next_weight_im[k];
     end
   end
 
