--- a/design.json
+++ b/design.json
@@ -78,8 +78,8 @@
       "+test=core_reset +seed=3",
       "+test=core_reset +seed=11",
       "+test=fabric_reset",
-      "+test=reset_sweep +seed=5",
-      "+test=ahb +seed=7"
+      "+test=reset_sweep +seed=5 +frame_start",
+      "+test=ahb +seed=7 +frame_start"
     ]
   },
   "spec": "doc/plan.rst",
