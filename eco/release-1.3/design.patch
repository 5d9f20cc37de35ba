Release 1.3 design file: the bench runs hold and hold_resets
--- a/design.json	2026-12-24 03:58:51.921612473 +0000
+++ b/design.json	2026-12-24 04:00:31.297734159 +0000
@@ -90,7 +90,9 @@
       "+test=resets +seed=7",
       "+test=sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=order +seed=9",
-      "+test=order_resets +seed=10"
+      "+test=order_resets +seed=10",
+      "+test=hold +seed=11",
+      "+test=hold_resets +seed=12"
     ],
     "timescale": "1ns/1ps"
   },
