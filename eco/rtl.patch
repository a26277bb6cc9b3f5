--- a/rtl/fmu_ll_lane.sv
+++ b/rtl/fmu_ll_lane.sv
@@ -38,6 +38,7 @@
   logic [15:0] list_count [2];
   logic [15:0] count;
   logic [7:0]  threshold;
+  logic        repair_off;
 
   // Prefetch FIFO, bypassed while empty
   fmu_reg_fifo #(
@@ -76,6 +77,10 @@
     end
   end
 
+  // Turn must-repair off at a threshold of 0xFF, which characterization
+  // passes write to collect whole lists without repair analysis
+  assign repair_off = (threshold == 8'hFF);
+
   // Fields of the entry
   always_comb begin
     lane_data = {LANE, queue, head[29:0]};
@@ -87,7 +92,7 @@
     lane_colmajor = colmajor;
     if (code == 2'd1 || code == 2'd2) begin
       lane_count = count;
-      lane_repair = (count > {8'b0, threshold});
+      lane_repair = (count > {8'b0, threshold}) && !repair_off;
       lane_partial = partial;
     end
   end
