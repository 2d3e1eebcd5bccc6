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
@@ -181,13 +182,18 @@
     end
   end
 
+  // a marked record (revision 1) loads m_half and m_P as zero, so it codes nothing
+  wire marked = (REVISION == 1) & buffer_data[63];
+  wire [3:0] loaded_half = marked ? 4'd0 : buffer_data[54:51];
+  wire [3:0] loaded_parent = marked ? 4'd0 : buffer_data[46:43];
+
   always @(posedge clk) begin
     if (advance) begin
       word_type <= item1_type;
       word_lane <= item1_lane;
       word_lane_end <= item1_lane_end;
       word_raw_end <= item1_raw_end;
-      word_data <= {buffer_data[59:35], buffer_data[31:0]};
+      word_data <= {buffer_data[59:55], loaded_half, buffer_data[50:47], loaded_parent, buffer_data[42:35], buffer_data[31:0]};
     end
   end
 
@@ -219,6 +225,7 @@
 
   binarizer_unary u_unary_0 (
     .enable(bottom),
+    .flagged(1'b0),
     .limit(m_parent),
     .other(m_top),
     .model_count(tu_model_count[0]),
@@ -229,6 +236,7 @@
 
   binarizer_unary u_unary_1 (
     .enable(bottom),
+    .flagged(1'b0),
     .limit(m_parent),
     .other(m_half),
     .model_count(tu_model_count[1]),
@@ -239,6 +247,7 @@
 
   binarizer_unary u_unary_2 (
     .enable(members),
+    .flagged(REVISION == 1),
     .limit(m_half),
     .other(m_member0),
     .model_count(tu_model_count[2]),
@@ -249,6 +258,7 @@
 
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
 
@@ -504,7 +504,9 @@
   wire close_frame_error;
   wire [11:0] close_stripe_rows;
 
-  tree_coder u_tree_coder (
+  tree_coder #(
+    .REVISION(REVISION)
+  ) u_tree_coder (
     .clk(core_clk),
     .reset(core_reset),
     .l1_valid(l1_valid),
@@ -579,7 +581,8 @@
   wire [11:0] descriptor_stripe_rows;
 
   binarizer #(
-    .LANES(LANES)
+    .LANES(LANES),
+    .REVISION(REVISION)
   ) u_binarizer (
     .clk(core_clk),
     .reset(core_reset),
--- a/rtl/tree_coder.v
+++ b/rtl/tree_coder.v
@@ -1,4 +1,6 @@
-module tree_coder (
+module tree_coder #(
+  parameter REVISION = 0
+) (
   input clk,
   input reset,
   input [2:0] l1_valid,
@@ -137,12 +139,17 @@
     .result_member1(result_member1)
   );
 
-  // record words, component c at [c*64 +: 64]
+  // Record words, component c at [c*64 +: 64]. Revision 1 marks a record in
+  // a zero subtree in bit 63. A bottom half's m_P is the larger of its m_top
+  // and m_half, and a top half reads m_top as zero, so one test covers both.
+  // Level 5 is never marked, because no parent flag announces a root.
   reg [191:0] result_words;
+  reg mark;
   integer c;
   always @(*) begin
     for (c = 0; c < 3; c = c + 1) begin
-      result_words[c*64 +: 64] = {4'd0, result_level, result_band == 2'd3, result_bottom,
+      mark = (REVISION == 1) & (result_level != 3'd5) & (result_half[c*4 +: 4] == 4'd0) & (result_top[c*4 +: 4] == 4'd0);
+      result_words[c*64 +: 64] = {mark, 3'd0, result_level, result_band == 2'd3, result_bottom,
                                   result_half[c*4 +: 4], result_top[c*4 +: 4], result_parent[c*4 +: 4],
                                   result_member_mqd0[c*4 +: 4], result_member_mqd1[c*4 +: 4],
                                   1'b0, result_band, result_member0[c*16 +: 16], result_member1[c*16 +: 16]};
