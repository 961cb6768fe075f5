--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -166,6 +166,8 @@ module ahb_slave #(
     reg  [31:0] read_word;
     reg         push_pending;
     wire        channel_idle;
+    reg  [2:0]  reset_history;          // hresetn at the last three edges
+    wire        fabric_reset_settled;
     wire        push_launch;
     wire        memory_launch;
     wire        register_write;
@@ -252,13 +254,22 @@ module ahb_slave #(
             else if (push_launch)
                 push_pending <= 1'b0;
 
-            reset_ack <= reset_seen_sync && !request;
+            reset_ack <= reset_seen_sync && !request && fabric_reset_settled;
 
-            if (fabric_ack_sync)
+            if (fabric_ack_sync && fabric_reset_settled)
                 fabric_reset_seen <= 1'b0;
         end
     end
 
+    // After a fabric reset, an acknowledge of either round trip from before the reset can still
+    // come through its synchronizer for up to three hclk edges. Neither acknowledge is taken or
+    // given until hresetn has been sampled high at four edges in a row, so that a round trip that
+    // starts at the reset is never ended by the acknowledge of an earlier one.
+    always @(posedge hclk)
+        reset_history <= {reset_history[1:0], hresetn};
+
+    assign fabric_reset_settled = hresetn && (&reset_history);
+
     // held fields, never reset
     always @(posedge hclk) begin
         if (push_launch) begin
--- a/rtl/revision_ties.v
+++ b/rtl/revision_ties.v
@@ -4,16 +4,15 @@ module revision_ties (
 );
 
     wire [3:2] unused_high;
-    wire       unused_high_bit0;
-    wire       unused_low;
+    wire [1:0] unused_low;
 
     // Each bit has a tie-low cell of its own and an open tie-high cell beside it, so that a metal
     // change can move the bit from one to the other. Both carry keep, since synthesis removes a cell
     // that nothing reads.
-    // Revision 2: bit 1 reads its tie-high cell.
-    (* keep *) TIELOx1_ASAP7_75t_L u_bit0_low  (.L (revision[0]));
-    (* keep *) TIEHIx1_ASAP7_75t_L u_bit0_high (.H (unused_high_bit0));
-    (* keep *) TIELOx1_ASAP7_75t_L u_bit1_low  (.L (unused_low));
+    // Revision 3: bits 0 and 1 read their tie-high cells.
+    (* keep *) TIELOx1_ASAP7_75t_L u_bit0_low  (.L (unused_low[0]));
+    (* keep *) TIEHIx1_ASAP7_75t_L u_bit0_high (.H (revision[0]));
+    (* keep *) TIELOx1_ASAP7_75t_L u_bit1_low  (.L (unused_low[1]));
     (* keep *) TIEHIx1_ASAP7_75t_L u_bit1_high (.H (revision[1]));
     (* keep *) TIELOx1_ASAP7_75t_L u_bit2_low  (.L (revision[2]));
     (* keep *) TIEHIx1_ASAP7_75t_L u_bit2_high (.H (unused_high[2]));
