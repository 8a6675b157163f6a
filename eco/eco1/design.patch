--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=frame_shift",
       "+test=contention",
       "+test=gaps",
-      "+test=lock_switch"
+      "+test=lock_switch",
+      "+test=events"
     ],
     "timescale": "1ns/1ps"
   },
