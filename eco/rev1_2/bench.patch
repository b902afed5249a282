--- a/tb/bme_tb.sv
+++ b/tb/bme_tb.sv
@@ -20,7 +20,7 @@
   localparam int ITERATION_CYCLES = 16;
   localparam int LAST_READ_TO_RESULT = 9;
   localparam int ITERATIONS = 6;
-  localparam string CASES = "tests/cases/rev1_1/";
+  localparam string CASES = "tests/cases/rev1_2/";
 
   localparam int READY_HIGH = 0;
   localparam int READY_TOGGLE = 1;
@@ -202,9 +202,9 @@
   endfunction
 
   function automatic string describe(logic [63:0] word);
-    return $sformatf("tag %0d l0 (%0d,%0d) l1 (%0d,%0d) cost %0d sad %0d bits 63:59 %b",
+    return $sformatf("tag %0d l0 (%0d,%0d) l1 (%0d,%0d) cost %0d sad %0d last_winner %0d bit 63 %b",
                      word[7:0], $signed(word[12:8]), $signed(word[17:13]),
-                     $signed(word[22:18]), $signed(word[27:23]), word[43:28], word[58:44], word[63:59]);
+                     $signed(word[22:18]), $signed(word[27:23]), word[43:28], word[58:44], word[62:59], word[63]);
   endfunction
 
   function automatic string differing_fields(logic [63:0] expected, logic [63:0] got);
@@ -220,8 +220,10 @@
       names = {names, " cost"};
     if (got[58:44] !== expected[58:44])
       names = {names, " sad"};
-    if (got[63:59] !== expected[63:59])
-      names = {names, " bits 63:59"};
+    if (got[62:59] !== expected[62:59])
+      names = {names, " last_winner"};
+    if (got[63] !== expected[63])
+      names = {names, " bit 63"};
     return names;
   endfunction
 
@@ -961,9 +963,9 @@
     if (phase == PHASE_TAIL || phase == PHASE_RELEASE || results_seen >= result_total)
       fail($sformatf("unexpected result %s", describe(res_data)));
     expected = result_table[result_base + results_seen][63:0];
-    if (res_data[63:59] !== 5'd0)
-      fail($sformatf("result %0d of segment %0d: bits 63:59 are %b, not zero (%s)", results_seen, segment,
-                     res_data[63:59], describe(res_data)));
+    if (res_data[63] !== 1'b0)
+      fail($sformatf("result %0d of segment %0d: bit 63 is %b, not zero (%s)", results_seen, segment,
+                     res_data[63], describe(res_data)));
     else if (res_data !== expected)
       fail($sformatf("result %0d of segment %0d differs in%s: expected %s, got %s", results_seen, segment,
                      differing_fields(expected, res_data), describe(expected), describe(res_data)));
