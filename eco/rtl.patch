--- a/rtl/sdm_output_stage.sv
+++ b/rtl/sdm_output_stage.sv
@@ -1,4 +1,4 @@
-// Stage 13 output register, which holds the last LLRs while no sample is valid.
+// Stage 13 output register, which gives zero LLRs while no sample is valid.
 module sdm_output_stage
   import sdm_slice_pkg::*;
 (
@@ -10,14 +10,14 @@
 );
 
   // No reset here: the core reset would have to cross the die from the west pin within the
-  // cycle. The valid line before this stage is reset, so out_valid falls one edge after it.
+  // cycle. The valid line before this stage is reset, so out_valid falls one edge after it,
+  // and out_llr goes to zero on the same edge.
   always_ff @(posedge core_clk) begin
     out_valid <= valid_in;
   end
 
   always_ff @(posedge core_clk) begin
-    if (valid_in)
-      out_llr <= llrs_in;
+    out_llr <= valid_in ? llrs_in : '0;
   end
 
 endmodule
