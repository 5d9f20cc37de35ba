Release 1.5 design file: shift_search in the surface run, presetn_edge and rst_n_write in the sweep run
--- a/design.json	2026-12-25 07:58:06.000000000 +0000
+++ b/design.json	2026-12-25 18:27:17.611254304 +0000
@@ -83,12 +83,12 @@
     "plusargs": [
       "+test=workload",
       "+test=table +seed=2",
-      "+test=surface +seed=3",
+      "+test=surface,shift_search +seed=3,17",
       "+test=config +seed=4",
       "+test=errors +seed=5",
       "+test=apb +seed=6",
       "+test=resets +seed=7",
-      "+test=sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
+      "+test=sweep,presetn_edge,rst_n_write +seed=8,15,16 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=order,order_resets +seed=9,10",
       "+test=hold,hold_resets +seed=11,12",
       "+test=one_beat_brick +seed=13",
