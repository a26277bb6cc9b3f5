--- a/model/fmu_model_pkg.sv
+++ b/model/fmu_model_pkg.sv
@@ -27,7 +27,12 @@
     return key[31:10];
   endfunction
 
+  // Spare threshold that turns must-repair off for its key order
+  localparam int THRESH_OFF = 8'hFF;
+
   function automatic bit must_repair(input int count, input int threshold);
+    if (threshold == THRESH_OFF)
+      return 0;
     return count > threshold;
   endfunction
 
