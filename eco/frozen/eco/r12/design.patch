--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=backpressure +seed=7",
       "+test=extremes +seed=8",
       "+test=model",
-      "+test=campaign +seed=9 +stops=11"
+      "+test=campaign +seed=9 +stops=11",
+      "+test=lost_flag +seed=10"
     ]
   },
   "spec": "doc/interface.rst",
