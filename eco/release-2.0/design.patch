# Release 2.0, design description: the 150 MHz grade's clock target and functional constraints, and every
# bench run at the grade's clock, so that power is taken at 150 MHz. Applied on release 1.2's patches.
--- a/design.json
+++ b/design.json
@@ -24,8 +24,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 7.14,
-      "target_ns": 7.14
+      "period_ns": 6.666,
+      "target_ns": 6.666
     }
   ],
   "reset": {
@@ -44,15 +44,15 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
-      "+test=errors +seed=4",
-      "+test=resets +seed=5",
-      "+test=resets +verilator+rand+reset+2 +seed=3",
-      "+test=bist +seed=6",
-      "+test=special +seed=7",
-      "+test=random +seed=8"
+      "+test=workload +period_ns=6.666",
+      "+test=random +seed=1 +period_ns=6.666",
+      "+test=random +seed=2 +period_ns=6.666",
+      "+test=errors +seed=4 +period_ns=6.666",
+      "+test=resets +seed=5 +period_ns=6.666",
+      "+test=resets +verilator+rand+reset+2 +seed=3 +period_ns=6.666",
+      "+test=bist +seed=6 +period_ns=6.666",
+      "+test=special +seed=7 +period_ns=6.666",
+      "+test=random +seed=8 +period_ns=6.666"
     ]
   },
   "spec": "doc/interface.rst",
@@ -64,7 +64,7 @@
   "flow": {
     "config": "flow/flow.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/grade_150/func.sdc"
     ]
   },
   "goal": {
