# Release 1.1, RTL: the score unit sets bit 29 of the result word when the score of a valid class was clamped.
# Written by git diff fe929e8 1c0ab64 -- rtl. make release-sources applies it with patch -p1 to release 1.0's
# tree.
diff --git a/rtl/score.sv b/rtl/score.sv
index 4eb5d68..b4d1c4a 100644
--- a/rtl/score.sv
+++ b/rtl/score.sv
@@ -33,6 +33,7 @@ module score (
   logic [23:0]        scaled;
   logic               overflow;
   logic [23:0]        clamped;
+  logic               clamp_flag;
 
   // Take the shift of the pixel's class when its class is known
   assign shift = 9'($signed(class_exponent[8*class_index +: 8])) + 9'sd16;
@@ -82,6 +83,9 @@ module score (
   assign overflow = pixel_any ? sum != '0 : |((sum ^ {32{sum[31]}}) & pixel_mask);
   assign clamped = !overflow ? scaled : sum[31] ? 24'h80_0000 : 24'h7f_ffff;
 
+  // Flag a clamped score of a valid class
+  assign clamp_flag = overflow && !pixel_invalid;
+
   // Assemble the result word, or the error word that ends a tile
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -94,7 +98,7 @@ module score (
         push_data <= 32'h1000_0000;
         push_last <= 1'b1;
       end else if (result_enable) begin
-        push_data <= {4'd0, pixel_invalid, pixel_class, pixel_invalid ? 24'd0 : clamped};
+        push_data <= {2'd0, clamp_flag, 1'b0, pixel_invalid, pixel_class, pixel_invalid ? 24'd0 : clamped};
         push_last <= result_last;
       end
     end
