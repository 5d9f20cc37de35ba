Release 1.4 RTL: ID 0x5053_0104, and the input admits a first beat only once the engine has taken the previous first beat's event
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-24 19:11:34.863645208 +0000
+++ b/rtl/apb_regs.sv	2026-12-24 19:11:35.153726333 +0000
@@ -38,7 +38,7 @@
   input  logic        status_held
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5053_0103;
+  localparam logic [31:0] IDENTIFIER = 32'h5053_0104;
 
   logic        setup;
   logic        access;
diff -ruN a/rtl/point_input_port.sv b/rtl/point_input_port.sv
--- a/rtl/point_input_port.sv	2026-12-24 19:11:34.863743442 +0000
+++ b/rtl/point_input_port.sv	2026-12-24 19:11:35.154269552 +0000
@@ -72,9 +72,11 @@
     first_flag_next = (first_beat_accepted & ~engine_ticks) | (accept & first_next);
   end
 
-  // Admit a first beat only into an empty buffer of an idle engine
+  // Admit a first beat only into an empty buffer of an idle engine that has no first-beat event
+  // still to take: the engine leaves idle one edge after first_beat_accepted, so accept_first and
+  // loader_expect_first still read idle in that cycle
   always_comb begin
-    first_allowed_next = accept_first & loader_expect_first & empty_next & ~first_flag_next;
+    first_allowed_next = accept_first & loader_expect_first & empty_next & ~first_flag_next & ~first_beat_accepted;
     ready_next = ~full_next & ~hold_input & (~first_next_next | first_allowed_next);
   end
 
