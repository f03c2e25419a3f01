--- a/designs/blr_chip.json
+++ b/designs/blr_chip.json
@@ -72,7 +72,8 @@
       "+test=filters_b",
       "+test=taps_during_engine",
       "+test=resets +seed=1",
-      "+test=lines +seed=2"
+      "+test=lines +seed=2",
+      "+test=force"
     ],
     "defines": [
       "BLR_TB_CHIP"
--- a/designs/blr_core.json
+++ b/designs/blr_core.json
@@ -71,7 +71,8 @@
       "+test=filters_b",
       "+test=taps_during_engine",
       "+test=resets +seed=1",
-      "+test=lines +seed=2"
+      "+test=lines +seed=2",
+      "+test=force"
     ]
   },
   "spec": "doc/plan.rst",
