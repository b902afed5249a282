--- a/tb/bme_tb.sv
+++ b/tb/bme_tb.sv
@@ -20,6 +20,7 @@
   localparam int ITERATION_CYCLES = 16;
   localparam int LAST_READ_TO_RESULT = 9;
   localparam int ITERATIONS = 6;
+  localparam string CASES = "tests/cases/rev1_1/";
 
   localparam int READY_HIGH = 0;
   localparam int READY_TOGGLE = 1;
@@ -201,9 +202,27 @@
   endfunction
 
   function automatic string describe(logic [63:0] word);
-    return $sformatf("tag %0d l0 (%0d,%0d) l1 (%0d,%0d) cost %0d upper %h",
+    return $sformatf("tag %0d l0 (%0d,%0d) l1 (%0d,%0d) cost %0d sad %0d bits 63:59 %b",
                      word[7:0], $signed(word[12:8]), $signed(word[17:13]),
-                     $signed(word[22:18]), $signed(word[27:23]), word[43:28], word[63:44]);
+                     $signed(word[22:18]), $signed(word[27:23]), word[43:28], word[58:44], word[63:59]);
+  endfunction
+
+  function automatic string differing_fields(logic [63:0] expected, logic [63:0] got);
+    string names;
+    names = "";
+    if (got[7:0] !== expected[7:0])
+      names = {names, " tag"};
+    if (got[17:8] !== expected[17:8])
+      names = {names, " l0"};
+    if (got[27:18] !== expected[27:18])
+      names = {names, " l1"};
+    if (got[43:28] !== expected[43:28])
+      names = {names, " cost"};
+    if (got[58:44] !== expected[58:44])
+      names = {names, " sad"};
+    if (got[63:59] !== expected[63:59])
+      names = {names, " bits 63:59"};
+    return names;
   endfunction
 
   task automatic fail(string message);
@@ -424,14 +443,14 @@
     foreach (result_table[i]) result_table[i] = '1;
     foreach (ready_table[i]) ready_table[i] = '1;
     foreach (segment_table[i]) segment_table[i] = '1;
-    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, command_table);
-    $readmemh({"tests/cases/", test_name, ".ref.hex"}, reference_table);
-    $readmemh({"tests/cases/", test_name, ".ctu.hex"}, ctu_table);
-    $readmemh({"tests/cases/", test_name, ".res.hex"}, result_table);
-    $readmemh({"tests/cases/", test_name, ".rdy.hex"}, ready_table);
-    $readmemh({"tests/cases/", test_name, ".seg.hex"}, segment_table);
-    $readmemh("tests/cases/windows.hex", window_pool);
-    $readmemh("tests/cases/blocks.hex", block_pool);
+    $readmemh({CASES, test_name, ".cmd.hex"}, command_table);
+    $readmemh({CASES, test_name, ".ref.hex"}, reference_table);
+    $readmemh({CASES, test_name, ".ctu.hex"}, ctu_table);
+    $readmemh({CASES, test_name, ".res.hex"}, result_table);
+    $readmemh({CASES, test_name, ".rdy.hex"}, ready_table);
+    $readmemh({CASES, test_name, ".seg.hex"}, segment_table);
+    $readmemh({CASES, "windows.hex"}, window_pool);
+    $readmemh({CASES, "blocks.hex"}, block_pool);
     segment_count = 0;
     while (segment_count < SEGMENT_DEPTH && segment_table[segment_count][143:136] != 8'hff)
       segment_count++;
@@ -942,9 +961,12 @@
     if (phase == PHASE_TAIL || phase == PHASE_RELEASE || results_seen >= result_total)
       fail($sformatf("unexpected result %s", describe(res_data)));
     expected = result_table[result_base + results_seen][63:0];
-    if (res_data !== expected)
-      fail($sformatf("result %0d of segment %0d: expected %s, got %s", results_seen, segment, describe(expected),
-                     describe(res_data)));
+    if (res_data[63:59] !== 5'd0)
+      fail($sformatf("result %0d of segment %0d: bits 63:59 are %b, not zero (%s)", results_seen, segment,
+                     res_data[63:59], describe(res_data)));
+    else if (res_data !== expected)
+      fail($sformatf("result %0d of segment %0d differs in%s: expected %s, got %s", results_seen, segment,
+                     differing_fields(expected, res_data), describe(expected), describe(res_data)));
     results_seen++;
     last_result_edge = cycle;
   endtask
