--- a/rtl/dpm_sequencer.sv
+++ b/rtl/dpm_sequencer.sv
@@ -142,7 +142,8 @@
       desc_range_bad = 1'b1;
     if ((in_data[22:16] < 7'd8) | (in_data[22:16] > 7'd64))
       desc_range_bad = 1'b1;
-    if ((in_data[34:32] == 3'd0) | (in_data[34:32] > 3'd6))
+    // Release 2.1: a pass count of 0 is valid and runs one pass
+    if (in_data[34:32] == 3'd7)
       desc_range_bad = 1'b1;
     if (in_data[43:40] == 4'd0)
       desc_range_bad = 1'b1;
@@ -527,6 +528,8 @@
       end else begin
         value.desc   <= desc;
         value.number <= ray_count;
+        // Release 2.1: a descriptor's pass count of 0 loads as 1
+        value.desc.pass_count[0] <= desc.pass_count[0] | ~(desc.pass_count[1] | desc.pass_count[2]);
       end
     end
 
