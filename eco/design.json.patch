--- a/design.json
+++ b/design.json
@@ -21,8 +21,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.98,
-      "target_ns": 0.98
+      "period_ns": 0.94,
+      "target_ns": 0.94
     }
   ],
   "reset": {
