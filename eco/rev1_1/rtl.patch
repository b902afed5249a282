--- a/rtl/bme.sv
+++ b/rtl/bme.sv
@@ -105,6 +105,7 @@
   logic                            update;
   logic [3:0]                      winner;
   logic [15:0]                     winner_cost;
+  logic [14:0]                     winner_sad;
   logic [4:0]                      vector_l0_x;
   logic [4:0]                      vector_l0_y;
   logic [4:0]                      vector_l1_x;
@@ -184,7 +185,7 @@
     .force_write         (ctu_force_write)
   );
 
-  assign result_data = {20'd0, winner_cost, vector_l1_y, vector_l1_x, vector_l0_y, vector_l0_x, result_tag};
+  assign result_data = {5'd0, winner_sad, winner_cost, vector_l1_y, vector_l1_x, vector_l0_y, vector_l0_x, result_tag};
 
   bme_result_port result_port (
     .clk                  (clk),
@@ -354,6 +355,7 @@
     .update          (update),
     .winner          (winner),
     .winner_cost     (winner_cost),
+    .winner_sad      (winner_sad),
     .vector_l0_x     (vector_l0_x),
     .vector_l0_y     (vector_l0_y),
     .vector_l1_x     (vector_l1_x),
diff -ru a/rtl/bme_select.sv b/rtl/bme_select.sv
--- a/rtl/bme_select.sv
+++ b/rtl/bme_select.sv
@@ -15,6 +15,7 @@
   output logic         update,
   output logic [3:0]   winner,
   output logic [15:0]  winner_cost,
+  output logic [14:0]  winner_sad,
   output logic [4:0]   vector_l0_x,
   output logic [4:0]   vector_l0_y,
   output logic [4:0]   vector_l1_x,
@@ -128,6 +129,7 @@
   logic        high_over_last;
   logic [4:0]  step_x;
   logic [4:0]  step_y;
+  logic [15:0] winner_rate;
 
   // stall copies, one for the rate pipeline and one for the minimum
   (* keep *) always_ff @(posedge clk) begin
@@ -323,6 +325,19 @@
     end
   end
 
+  // winner's distortion, formed from the registered winner off the minimum path.
+  // The rate terms hold until the result port has taken the word.
+  always_comb begin
+    winner_rate = preload[15:0];
+    for (int k = 1; k < 9; k++) begin
+      if (winner == 4'(k)) begin
+        winner_rate = preload[16*k +: 16];
+      end
+    end
+  end
+
+  assign winner_sad = 15'(winner_cost - winner_rate);
+
   // vector update
   assign update = minimum2_valid & ~minimum_stall_q;
 
