--- a/tb/sdm_model_pkg.sv
+++ b/tb/sdm_model_pkg.sv
@@ -177,4 +177,10 @@
     return out;
   endfunction
 
+  // OUTPUT REGISTER
+  // Zero in every cycle without a valid sample, from release 1.1 on.
+  function automatic logic [48*LANES-1:0] output_llrs(bit valid, logic [48*LANES-1:0] llrs);
+    return valid ? llrs : '0;
+  endfunction
+
 endpackage
--- a/tb/sdm_tb.sv
+++ b/tb/sdm_tb.sv
@@ -163,7 +163,6 @@
   bit core_reset_armed;
   bit expected_out_valid;
   logic [48*LANES-1:0] expected_out_llr;
-  bit llr_known;
   int expected_slot;
 
   // EFFECTS
@@ -267,6 +266,7 @@
   int cycle_limit;
   int errors;
   int outputs_checked;
+  int idle_checked;
   int responses_checked;
   string test_name;
   int dfb_checked;
@@ -332,7 +332,6 @@
       core_reset_armed = 1'b0;
       expected_out_valid = 1'b0;
       expected_out_llr = '0;
-      llr_known = 1'b0;
       expected_slot = -1;
       access_count = 0;
       progress_edge = 0;
@@ -372,6 +371,7 @@
           quantizer_checked[i][g] = '0;
       errors = 0;
       outputs_checked = 0;
+      idle_checked = 0;
       responses_checked = 0;
       dfb_checked = 0;
 
@@ -690,11 +690,9 @@
       slot = slot_of(m - 13);
       expected_out_valid = flight[slot].valid;
       expected_slot = flight[slot].valid ? slot : -1;
-      if (flight[slot].valid) begin
-        if (flight[slot].unknown)
-          fail($sformatf("bench: the sample presented in cycle %0d uses a table row or point that was never written", flight[slot].present_cycle));
-        expected_out_llr = flight[slot].llr;
-      end
+      if (flight[slot].valid && flight[slot].unknown)
+        fail($sformatf("bench: the sample presented in cycle %0d uses a table row or point that was never written", flight[slot].present_cycle));
+      expected_out_llr = output_llrs(flight[slot].valid, flight[slot].llr);
     endtask
 
     // EXECUTION
@@ -1093,15 +1091,19 @@
           fail($sformatf("out_llr for the sample presented in cycle %0d (in_data %h, page %0d, shift %0d)\n  got      %s\n  expected %s\n  lane 0 %s\n  lane 1 %s",
                          sample.present_cycle, sample.data, sample.page, sample.shift, llr_text(out_llr), llr_text(expected_out_llr),
                          result_text(sample.results[0]), result_text(sample.results[1])));
-        end else if (!expected_out_valid && llr_known && out_llr !== expected_out_llr) begin
-          fail($sformatf("out_llr changed while out_valid is low: %h, held %h", out_llr, expected_out_llr));
+        end else if (!expected_out_valid && out_llr !== expected_out_llr) begin
+          fail($sformatf("out_llr is %h while out_valid is low, expected zero", out_llr));
         end
-        if (expected_out_valid) begin
-          llr_known = 1'b1;
+        if (expected_out_valid)
           outputs_checked++;
-        end
+        else
+          idle_checked++;
         if (expected_out_valid && out_valid === 1'b1 && out_llr === expected_out_llr)
           mark_quantized(flight[expected_slot]);
+      end else if (m >= 1 && out_valid === 1'b0 && out_llr !== '0) begin
+        // Until the first reset reaches the output register, out_llr is judged only where
+        // out_valid is known to be low. In two states both start at random.
+        fail($sformatf("out_llr is %h while out_valid is low before the first reset, expected zero", out_llr));
       end
 
       if (m >= 2) begin
@@ -2747,8 +2749,8 @@
       endcase
       wait_idle();
       cycles(4);
-      $display("%s: %0d cycles, %0d valid outputs and %0d responses checked, pass-through checked in %0d cycles, ended at %0.3f ns",
-               test_name, edge_index, outputs_checked, responses_checked, dfb_checked, $realtime);
+      $display("%s: %0d cycles, %0d valid and %0d idle outputs and %0d responses checked, pass-through checked in %0d cycles, ended at %0.3f ns",
+               test_name, edge_index, outputs_checked, idle_checked, responses_checked, dfb_checked, $realtime);
       if (errors == 0)
         $display("BENCH PASS");
       else
