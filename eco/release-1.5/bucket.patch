The bucket function of release 1.5's RTL against release 1.4's, in the RTL and in the bench's
copy of the specification's formula. make r14-src takes it back from rtl/ and tb/.

diff --git a/rtl/cell_hash.sv b/rtl/cell_hash.sv
index 909e31f..d059c29 100644
--- a/rtl/cell_hash.sv
+++ b/rtl/cell_hash.sv
@@ -8,15 +8,19 @@ module cell_hash (
   output logic [17:0] tag
 );
 
-  // Fold the three axes into the home bucket
-  always_comb begin
-    bucket = key_x[7:0];
-    bucket = bucket ^ {key_y[4:0], key_y[7:5]};
-    bucket = bucket ^ {key_z[1:0], key_z[7:2]};
-    bucket = bucket ^ {key_x[8], key_y[8], key_z[8], 5'b00000};
-  end
+  // Fold the three axes into the home bucket. Every aligned block of 2^a x 2^b x 2^c cells
+  // with a + b + c = 10 puts exactly four cells in each bucket. Bit 0 starts the carry chain
+  // of the search's bucket step, so it takes three inputs and no bit takes more than five.
+  assign bucket[0] = key_x[0] ^ key_y[3] ^ key_z[4];
+  assign bucket[1] = key_x[3] ^ key_x[8] ^ key_y[4] ^ key_z[0] ^ key_z[2];
+  assign bucket[2] = key_x[6] ^ key_y[0] ^ key_y[2] ^ key_y[8] ^ key_z[1];
+  assign bucket[3] = key_x[4] ^ key_y[1] ^ key_z[2] ^ key_z[6] ^ key_z[8];
+  assign bucket[4] = key_x[4] ^ key_x[5] ^ key_y[0] ^ key_y[6] ^ key_z[3];
+  assign bucket[5] = key_x[1] ^ key_x[4] ^ key_x[7] ^ key_y[0] ^ key_z[0];
+  assign bucket[6] = key_x[0] ^ key_x[1] ^ key_y[2] ^ key_y[7] ^ key_z[5];
+  assign bucket[7] = key_x[0] ^ key_x[2] ^ key_y[5] ^ key_z[2] ^ key_z[7];
 
-  // Keep the bits the bucket loses in the tag
-  assign tag = {key_z ^ key_x, key_y};
+  // Keep the low six bits of each axis in the tag
+  assign tag = {key_z[5:0], key_y[5:0], key_x[5:0]};
 
 endmodule
diff --git a/tb/wadmal_pse_tb.sv b/tb/wadmal_pse_tb.sv
index fd08f8f..2d98733 100644
--- a/tb/wadmal_pse_tb.sv
+++ b/tb/wadmal_pse_tb.sv
@@ -993,7 +993,14 @@ module wadmal_pse_tb;
     kx = key[8:0];
     ky = key[17:9];
     kz = key[26:18];
-    return kx[7:0] ^ {ky[4:0], ky[7:5]} ^ {kz[1:0], kz[7:2]} ^ {kx[8], ky[8], kz[8], 5'b0};
+    return {kx[0] ^ kx[2] ^ ky[5] ^ kz[2] ^ kz[7],
+            kx[0] ^ kx[1] ^ ky[2] ^ ky[7] ^ kz[5],
+            kx[1] ^ kx[4] ^ kx[7] ^ ky[0] ^ kz[0],
+            kx[4] ^ kx[5] ^ ky[0] ^ ky[6] ^ kz[3],
+            kx[4] ^ ky[1] ^ kz[2] ^ kz[6] ^ kz[8],
+            kx[6] ^ ky[0] ^ ky[2] ^ ky[8] ^ kz[1],
+            kx[3] ^ kx[8] ^ ky[4] ^ kz[0] ^ kz[2],
+            kx[0] ^ ky[3] ^ kz[4]};
   endfunction
 
   function automatic void brick_open();
