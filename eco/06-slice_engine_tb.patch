--- a/tb/slice_engine_tb.sv
+++ b/tb/slice_engine_tb.sv
@@ -23,6 +23,7 @@
   string case_name = "basic";
   string test_name = "normal";
   string case_dir;
+  string case_root = "tests/cases";
   string copy_case = "escape";
   int seed = 1;
 
@@ -1330,7 +1331,7 @@
   endtask
 
   task automatic load_case(input string name);
-    case_dir = {"tests/cases/engine_", name};
+    case_dir = {case_root, "/engine_", name};
     $readmemh({case_dir, "/chunks.hex"}, chunk_file);
     $readmemh({case_dir, "/ring.hex"}, ring_file);
     $readmemh({case_dir, "/rc.hex"}, rc_file);
@@ -1453,6 +1454,7 @@
     string case_list [$];
     tests = test_name;
     cases = case_name;
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("case=%s", cases));
     void'($value$plusargs("test=%s", tests));
     void'($value$plusargs("seed=%d", seed));
