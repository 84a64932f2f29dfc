diff --git a/rtl/rpe.sv b/rtl/rpe.sv
index a0d2555..f9a55fe 100644
--- a/rtl/rpe.sv
+++ b/rtl/rpe.sv
@@ -306,6 +306,7 @@ module rpe #(
   );
 
   logic [3:0]  check_status;
+  logic        zero_length;
 
   rpe_key_check u_key_check (
     .clk          (rx_clk_i),
@@ -323,6 +324,7 @@ module rpe #(
     .key_rights   (key_rights),
     .key_way      (key_way),
     .key_valid    (key_valid),
+    .zero_length  (zero_length),
     .check_status (check_status),
     .walk_busy    (key_walk_busy)
   );
@@ -355,6 +357,7 @@ module rpe #(
     .inv_step   (slot_inv),
     .inv_need   (inv_need),
     .inv_busy   (inv_busy),
+    .zero_length (zero_length),
     .first_hit  (first_hit),
     .first_ppn  (first_ppn),
     .next_hit   (next_hit),
@@ -427,6 +430,7 @@ module rpe #(
     .look_opcode       (look_opcode),
     .look_rest_length  (look_rest_length),
     .look_rest_offset  (look_rest_offset),
+    .zero_length       (zero_length),
     .check_status      (check_status),
     .first_hit         (first_hit),
     .first_ppn         (first_ppn),
diff --git a/rtl/rpe_csr.sv b/rtl/rpe_csr.sv
index ef614d2..3104d6b 100644
--- a/rtl/rpe_csr.sv
+++ b/rtl/rpe_csr.sv
@@ -40,7 +40,7 @@ module rpe_csr
 );
 
   localparam logic [23:0] ID_DESIGN = 24'h52_5045;
-  localparam logic [7:0]  ID_REVISION = 8'h01;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
diff --git a/rtl/rpe_decide.sv b/rtl/rpe_decide.sv
index 4242c26..c118a9b 100644
--- a/rtl/rpe_decide.sv
+++ b/rtl/rpe_decide.sv
@@ -18,6 +18,7 @@ module rpe_decide
   input  logic [LEN_W-1:0]    look_rest_length,
   input  logic [11:0]         look_rest_offset,
 
+  output logic                zero_length,
   input  logic [3:0]          check_status,
   input  logic                first_hit,
   input  logic [PPN_W-1:0]    first_ppn,
@@ -224,6 +225,10 @@ module rpe_decide
   assign d2_cross = stage_cross[STAGES-1];
   assign d2_vpn_next = d2_vpn + PPN_W'(1);
 
+  // release 1.3: a frame of length zero is neither checked nor translated, so the key check reads OK
+  // and the first page a hit for it as D1 passes them to D2
+  assign zero_length = stage_valid[STAGES-2] && stage_length[STAGES-2] == '0;
+
   // page translations, the cache ahead of the kept copy
   logic              key_ok;
   logic              first_ok;
diff --git a/rtl/rpe_key_check.sv b/rtl/rpe_key_check.sv
index 272458f..f87ad2b 100644
--- a/rtl/rpe_key_check.sv
+++ b/rtl/rpe_key_check.sv
@@ -19,6 +19,7 @@ module rpe_key_check
   input  logic [1:0]        key_way,
   input  logic              key_valid,
 
+  input  logic              zero_length,
   output logic [3:0]        check_status,
   output logic              walk_busy
 );
@@ -247,11 +248,13 @@ module rpe_key_check
       status = ST_OK;
   end
 
+  // a zero-length frame at D1 loads OK over reset and hold, as the spare gate at the register's D pin
+  // does in the metal change of release 1.3
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst && !zero_length)
       check_status <= ST_KEY_MISS;
-    else if (d1_valid)
-      check_status <= status;
+    else if (d1_valid || zero_length)
+      check_status <= zero_length ? ST_OK : status;
   end
 
 endmodule
diff --git a/rtl/rpe_xlate.sv b/rtl/rpe_xlate.sv
index 21e166d..8b1337d 100644
--- a/rtl/rpe_xlate.sv
+++ b/rtl/rpe_xlate.sv
@@ -22,6 +22,7 @@ module rpe_xlate
   output logic              inv_need,
   output logic              inv_busy,
 
+  input  logic              zero_length,
   output logic              first_hit,
   output logic [PPN_W-1:0]  first_ppn,
   output logic              next_hit,
@@ -446,14 +447,20 @@ module rpe_xlate
   end
 
   // D2 page translation, 4 KB over 2 MB
+  // a zero-length frame at D1 reads as a hit on its first page, over reset and hold, as the spare gate
+  // at the register's D pin does in the metal change of release 1.3
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst && !zero_length)
       first_hit <= 1'b0;
+    else if (d1_valid || zero_length)
+      first_hit <= zero_length || d1_first_4k || d1_first_2m;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst)
       next_hit <= 1'b0;
-    end else if (d1_valid) begin
-      first_hit <= d1_first_4k || d1_first_2m;
+    else if (d1_valid)
       next_hit <= d1_next_4k || d1_next_2m;
-    end
   end
 
   always_ff @(posedge clk) begin
