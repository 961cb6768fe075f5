--- a/rtl/revision_ties.v
+++ b/rtl/revision_ties.v
@@ -3,17 +3,18 @@
     output wire [3:0] revision
 );
 
-    wire [3:1] unused_high;
+    wire [3:2] unused_high;
+    wire       unused_high_bit0;
     wire       unused_low;
 
     // Each bit has a tie-low cell of its own and an open tie-high cell beside it, so that a metal
     // change can move the bit from one to the other. Both carry keep, since synthesis removes a cell
     // that nothing reads.
-    // Revision 1: bit 0 reads its tie-high cell.
-    (* keep *) TIELOx1_ASAP7_75t_L u_bit0_low  (.L (unused_low));
-    (* keep *) TIEHIx1_ASAP7_75t_L u_bit0_high (.H (revision[0]));
-    (* keep *) TIELOx1_ASAP7_75t_L u_bit1_low  (.L (revision[1]));
-    (* keep *) TIEHIx1_ASAP7_75t_L u_bit1_high (.H (unused_high[1]));
+    // Revision 2: bit 1 reads its tie-high cell.
+    (* keep *) TIELOx1_ASAP7_75t_L u_bit0_low  (.L (revision[0]));
+    (* keep *) TIEHIx1_ASAP7_75t_L u_bit0_high (.H (unused_high_bit0));
+    (* keep *) TIELOx1_ASAP7_75t_L u_bit1_low  (.L (unused_low));
+    (* keep *) TIEHIx1_ASAP7_75t_L u_bit1_high (.H (revision[1]));
     (* keep *) TIELOx1_ASAP7_75t_L u_bit2_low  (.L (revision[2]));
     (* keep *) TIEHIx1_ASAP7_75t_L u_bit2_high (.H (unused_high[2]));
     (* keep *) TIELOx1_ASAP7_75t_L u_bit3_low  (.L (revision[3]));
--- a/rtl/tap_access.v
+++ b/rtl/tap_access.v
@@ -154,16 +154,19 @@
     // The fabric may drop its request at any time in its own reset, so the flag is
     // acknowledged only once this side has seen the request low and is idle.
     always @(posedge clk) begin
-        if (rst) begin
+        if (rst)
             compute_reset_seen <= 1'b1;
-            fabric_reset_ack <= 1'b0;
-        end else begin
-            if (reset_ack_sync && !request_sync)
-                compute_reset_seen <= 1'b0;
-            fabric_reset_ack <= fabric_reset_sync && !request_sync && !acknowledge && !active;
-        end
+        else if (reset_ack_sync && !request_sync)
+            compute_reset_seen <= 1'b0;
     end
 
+    // The fabric side takes one sighting of the acknowledge as the end of its round trip and then
+    // drops the mask of the status toggles, whose clear comes one hclk flop behind the
+    // acknowledge. A compute reset therefore leaves the acknowledge alone: it follows the flag
+    // until the flag falls. From the second edge of the reset this side is idle.
+    always @(posedge clk)
+        fabric_reset_ack <= fabric_reset_sync && !request_sync && !acknowledge && !active;
+
     // CHECKS
     // A stopped memory holds its last word, so read data is taken only right after the read.
     always @(posedge clk) begin
