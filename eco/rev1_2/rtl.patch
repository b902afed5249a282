--- a/rtl/bme.sv
+++ b/rtl/bme.sv
@@ -185,7 +185,7 @@
     .force_write         (ctu_force_write)
   );
 
-  assign result_data = {5'd0, winner_sad, winner_cost, vector_l1_y, vector_l1_x, vector_l0_y, vector_l0_x, result_tag};
+  assign result_data = {1'b0, winner, winner_sad, winner_cost, vector_l1_y, vector_l1_x, vector_l0_y, vector_l0_x, result_tag};
 
   bme_result_port result_port (
     .clk                  (clk),
