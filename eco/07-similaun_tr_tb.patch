--- a/tb/similaun_tr_tb.sv
+++ b/tb/similaun_tr_tb.sv
@@ -38,6 +38,7 @@
   string case_name = "basic";
   string test_name = "basic";
   string case_dir;
+  string case_root = "tests/cases";
   string test_list [$];
   string case_list [$];
   int test_number = 0;
@@ -1669,7 +1670,7 @@
                          "header_break", "pes_cut", "alignment", "copy_run", "copy_resume", "pid_change",
                          "input_move", "spi_rates", "pcr_after_break", "move_order", "program_race",
                          "context_writes", "pid_change_adaptation", "pid_change_held", "input_move_adaptation",
-                         "input_move_held", "pcr_after_matrices"};
+                         "input_move_held", "pcr_after_matrices", "dead_zone"};
     foreach (names[k]) if (names[k] == name) return 1'b1;
     return 1'b0;
   endfunction
@@ -1688,7 +1689,7 @@
   task automatic run_test();
     real limit;
     real deadline;
-    case_dir = {"tests/cases/", case_name};
+    case_dir = {case_root, "/", case_name};
     clear_bench();
     load_case();
     if (test_name == "full" || test_name == "reserve" || test_name == "matrix_full" || test_name == "overflow") begin
@@ -1803,6 +1804,7 @@
     string cases;
     tests = test_name;
     cases = case_name;
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("case=%s", cases));
     void'($value$plusargs("test=%s", tests));
     split_list(tests, test_list);
