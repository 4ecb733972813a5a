--- a/rtl/brx_carrier.sv
+++ b/rtl/brx_carrier.sv
@@ -172,11 +172,12 @@
     return value[7:0];
   endfunction
 
+  // A soft bit stops at -7 as at +7, because the decoder reads it as a
+  // symmetric log-likelihood ratio and -8 would weigh a one above a zero
   function automatic logic [3:0] soft_bit(input logic signed [4:0] value);
-    if (value[4] != value[3]) begin
-      return {value[4], {3{~value[4]}}};
-    end
-    return value[3:0];
+    logic [3:0] clipped;
+    clipped = (value[4] != value[3]) ? {value[4], {3{~value[4]}}} : value[3:0];
+    return {clipped[3:1], clipped[0] | (clipped[3:1] == 3'b100)};
   endfunction
 
   always_ff @(posedge clk) begin
