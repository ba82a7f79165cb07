--- a/tb/similaun_tr_tb.sv
+++ b/tb/similaun_tr_tb.sv
@@ -33,6 +33,7 @@
   string case_name = "basic";
   string test_name = "basic";
   string case_dir;
+  string case_root = "tests/cases";
   string test_list [$];
   string case_list [$];
   int test_number = 0;
@@ -1480,7 +1481,7 @@
   function automatic bit known_test(input string name);
     string names [$] = '{"workload", "basic", "beyond", "faults", "resets", "soft_reset", "slow_stop", "toggles",
                          "full", "reserve", "reset_sending", "state", "matrix_full", "matrix_pair", "irq",
-                         "context_reads", "table_clear", "table_both", "overflow"};
+                         "context_reads", "table_clear", "table_both", "overflow", "dead_zone"};
     foreach (names[k]) if (names[k] == name) return 1'b1;
     return 1'b0;
   endfunction
@@ -1499,7 +1500,7 @@
   task automatic run_test();
     real limit;
     real deadline;
-    case_dir = {"tests/cases/", case_name};
+    case_dir = {case_root, "/", case_name};
     clear_bench();
     load_case();
     if (test_name == "full" || test_name == "reserve" || test_name == "matrix_full" || test_name == "overflow") begin
@@ -1611,6 +1612,7 @@
     string cases;
     tests = test_name;
     cases = case_name;
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("case=%s", cases));
     void'($value$plusargs("test=%s", tests));
     split_list(tests, test_list);
