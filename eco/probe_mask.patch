Deliberate test bug: gather counts the saturation of every lane in group 38, where lanes 2 to 4
hold no channel. Applied to the patched copy by make eco_mask_probe, never to the design.

--- a/rtl/gather.v
+++ b/rtl/gather.v
@@ -220,7 +220,7 @@
 
             // Group 38 holds channels 190 and 191 in lanes 0 and 1. Its results are ready at
             // write word 46, and the other three lanes hold no channel there.
-            assign written_lanes = (write_word == 6'd46 && pack_count == 2'd2) ? 5'b00011 : 5'b11111;
+            assign written_lanes = (write_word == 6'd46 && pack_count == 2'd2) ? 5'b11111 : 5'b11111;
         end else begin : four
             reg [127:0] tap_delay;
 
