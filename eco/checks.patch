--- a/scripts/reset_x_tb.sv
+++ b/scripts/reset_x_tb.sv
@@ -1,4 +1,4 @@
-// Starts the slice from unknown state and checks that its control outputs are known after reset.
+// Starts the slice from unknown state and checks its control outputs and idle LLRs after reset.
 `timescale 1ns / 1ps
 module reset_x_tb;
 
@@ -83,8 +83,8 @@
   end
 
   // CONTROL OUTPUTS
-  // out_llr, dfb_out and axi_rdata are data, and scan_out comes from the last flop of a chain,
-  // which need not have a reset, so these four may stay unknown after reset.
+  // dfb_out and axi_rdata are data, and scan_out comes from the last flop of a chain, which need
+  // not have a reset, so these three may stay unknown after reset. out_llr is checked apart.
   wire [CONTROLS-1:0] controls = {out_valid, axi_awready, axi_wready, axi_bresp, axi_bvalid,
                                   axi_arready, axi_rresp, axi_rvalid};
   string control_names [CONTROLS] = '{"axi_rvalid", "axi_rresp[0]", "axi_rresp[1]", "axi_arready",
@@ -95,6 +95,8 @@
   bit checking = 1'b0;
   int checked = 0;
   int unknown = 0;
+  int idle = 0;
+  int llr_faults = 0;
   int bursts = 0;
   int writes = 0;
   int reads = 0;
@@ -112,6 +114,20 @@
           unknown++;
         end
       end
+
+      // Zero LLRs while out_valid is low
+      // The LLRs of valid cycles are X here, because the samples are unknown and the tables are
+      // unwritten. Idle LLRs print after the controls on a budget of their own, so that a fault
+      // of out_valid is reported first.
+      if (out_valid === 1'b0) begin
+        idle++;
+        if (out_llr !== '0) begin
+          if (llr_faults < 10) begin
+            $display("FAIL llr: out_llr is %h with out_valid low in core cycle %0d", out_llr, core_cycle);
+          end
+          llr_faults++;
+        end
+      end
     end
   end
 
@@ -240,11 +256,17 @@
       $display("FAIL traffic: %0d of 2 writes, %0d of 1 reads and %0d of 4 bursts completed", writes, reads, bursts);
       unknown++;
     end
-    if (unknown) begin
-      $error("X CHECK FAIL: %0d unknown control outputs in %0d core cycles after reset", unknown, checked);
+    if (idle == 0) begin
+      $display("FAIL llr: out_valid was never low in %0d core cycles after reset", checked);
+      llr_faults++;
+    end
+    if (unknown || llr_faults) begin
+      $error("X CHECK FAIL: %0d unknown control outputs and %0d LLR faults in %0d core cycles after reset",
+             unknown, llr_faults, checked);
     end else begin
       $display("PASS known: %0d control outputs known in each of %0d core cycles after reset, %0d sample bursts, %0d writes, %0d reads",
                CONTROLS, checked, bursts, writes, reads);
+      $display("PASS llr: out_llr zero in each of %0d core cycles with out_valid low", idle);
       $display("X CHECK PASS");
     end
     $finish;
