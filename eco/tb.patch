--- a/tb/harbinger_enc_tb.sv
+++ b/tb/harbinger_enc_tb.sv
@@ -6,7 +6,7 @@
   localparam int WORD_DEPTH = 262144;
   localparam int RING_TIMEOUT = 400;
   localparam int LANES = 6;
-  localparam int REVISION = 0;
+  localparam int REVISION = 1;
 
   localparam logic [6:0] ADDRESS_ID = 7'h00;
   localparam logic [6:0] ADDRESS_CONFIG = 7'h01;
@@ -890,6 +890,8 @@
       fail($sformatf("%s holds %0d pixels and %0d words, more than the bench stores", name, pixel_total, expect_total));
     else if (case_lanes != LANES)
       fail($sformatf("%s was made for %0d lanes", name, case_lanes));
+    else if (case_revision != REVISION)
+      fail($sformatf("%s was made for revision %0d", name, case_revision));
   endtask
 
   // transfers with a line error
@@ -1607,6 +1609,15 @@
     check_frames_register();
   endtask
 
+  // zero-tree case that follows each short run
+  function automatic string zero_tree_case(input string test);
+    case (test)
+      "smoke": return "zero_stripe";
+      "extremes": return "dense";
+      default: return "zero_groups";
+    endcase
+  endfunction
+
   task automatic test_workload();
     real rate;
 
@@ -1633,6 +1644,8 @@
         watchdog_cycles = 1000000;
         run_case(test);
         check_frames_register();
+        run_case(zero_tree_case(test));
+        check_frames_register();
       end
       "textured": begin
         watchdog_cycles = 1500000;
