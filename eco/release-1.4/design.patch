Release 1.4 design file: the one_beat_brick and dropped_bricks runs, with order and hold each run beside their reset tests
--- a/design.json	2026-12-24 19:24:45.448637989 +0000
+++ b/design.json	2026-12-24 19:31:13.956205538 +0000
@@ -89,10 +89,10 @@
       "+test=apb +seed=6",
       "+test=resets +seed=7",
       "+test=sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
-      "+test=order +seed=9",
-      "+test=order_resets +seed=10",
-      "+test=hold +seed=11",
-      "+test=hold_resets +seed=12"
+      "+test=order,order_resets +seed=9,10",
+      "+test=hold,hold_resets +seed=11,12",
+      "+test=one_beat_brick +seed=13",
+      "+test=dropped_bricks +seed=14"
     ],
     "timescale": "1ns/1ps"
   },
