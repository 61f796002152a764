--- a/tb/jialing_hoc_tb.sv
+++ b/tb/jialing_hoc_tb.sv
@@ -209,7 +209,7 @@
     case (test_name)
       "ahb": test_ahb();
       "reset_sweep": test_reset_sweep();
-      default: run_case({"tests/cases/", case_name});
+      default: run_case({"build/eco/src/tests/cases/", case_name});
     endcase
     bench_finish();
   end
