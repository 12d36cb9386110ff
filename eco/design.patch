--- a/design.json
+++ b/design.json
@@ -57,7 +57,6 @@
       "+test=workload +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3",
-      "+test=random +seed=4",
       "+test=r1 +seed=5",
       "+test=r2 +seed=6",
       "+test=r3 +seed=7",
@@ -65,7 +64,8 @@
       "+test=limits +seed=9",
       "+test=resets +seed=10",
       "+test=resets +seed=11",
-      "+test=reset_sweep +seed=12"
+      "+test=reset_sweep +seed=12",
+      "+test=loopback +seed=13"
     ]
   },
   "spec": "doc/plan.rst",
