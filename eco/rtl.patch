--- a/rtl/binarizer.v
+++ b/rtl/binarizer.v
@@ -1,5 +1,6 @@
 module binarizer #(
-  parameter LANES = 6
+  parameter LANES = 6,
+  parameter REVISION = 0
 ) (
   input clk,
   input reset,
@@ -219,6 +220,7 @@
 
   binarizer_unary u_unary_0 (
     .enable(bottom),
+    .flagged(1'b0),
     .limit(m_parent),
     .other(m_top),
     .model_count(tu_model_count[0]),
@@ -229,6 +231,7 @@
 
   binarizer_unary u_unary_1 (
     .enable(bottom),
+    .flagged(1'b0),
     .limit(m_parent),
     .other(m_half),
     .model_count(tu_model_count[1]),
@@ -239,6 +242,7 @@
 
   binarizer_unary u_unary_2 (
     .enable(members),
+    .flagged(REVISION == 1),
     .limit(m_half),
     .other(m_member0),
     .model_count(tu_model_count[2]),
@@ -249,6 +253,7 @@
 
   binarizer_unary u_unary_3 (
     .enable(members),
+    .flagged(REVISION == 1),
     .limit(m_half),
     .other(m_member1),
     .model_count(tu_model_count[3]),
--- a/rtl/binarizer_unary.v
+++ b/rtl/binarizer_unary.v
@@ -1,5 +1,6 @@
 module binarizer_unary (
   input enable,
+  input flagged,
   input [3:0] limit,
   input [3:0] other,
   output [1:0] model_count,
@@ -12,11 +13,17 @@
   // zero, or limit ones when v reaches limit
   wire [3:0] value = (other > limit) ? 4'd0 : limit - other;
   wire complete = value == limit;
-  wire [3:0] length = (~enable | (limit == 4'd0)) ? 4'd0 : complete ? limit : value + 4'd1;
+
+  // A flagged code starts with the bin (other == 0). For other of 1 or more
+  // the code of v with limit - 1 follows, which closes without a zero when
+  // other is 1.
+  wire closed = complete | (flagged & (other == 4'd1));
+  wire [3:0] length = (~enable | (limit == 4'd0)) ? 4'd0 : (flagged & complete) ? 4'd1
+                      : closed ? limit : value + {3'd0, flagged} + 4'd1;
 
   assign model_count = (length >= 4'd2) ? 2'd2 : length[1:0];
-  assign values = {value >= 4'd2, value != 4'd0};
+  assign values = flagged ? {value != 4'd0, complete} : {value >= 4'd2, value != 4'd0};
   assign raw_length = (length > 4'd2) ? length - 4'd2 : 4'd0;
-  assign raw_ones = (complete | (raw_length == 4'd0)) ? raw_length : raw_length - 4'd1;
+  assign raw_ones = (closed | (raw_length == 4'd0)) ? raw_length : raw_length - 4'd1;
 
 endmodule
--- a/rtl/harbinger_enc.v
+++ b/rtl/harbinger_enc.v
@@ -34,7 +34,7 @@
   output [15:0] scan_out
 );
 
-  localparam REVISION = 0;
+  localparam REVISION = 1;
 
   genvar lane;
 
@@ -604,7 +604,8 @@
   wire [11:0] descriptor_stripe_rows;
 
   binarizer #(
-    .LANES(LANES)
+    .LANES(LANES),
+    .REVISION(REVISION)
   ) u_binarizer (
     .clk(core_clk),
     .reset(core_reset),
