--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -32,6 +32,7 @@
 
     input  wire        engine_busy,          // clk level
     input  wire        detection_toggle,     // clk toggle
+    input  wire        clipped_toggle,       // clk toggle
     input  wire        error_toggle          // clk toggle
 );
 
@@ -63,6 +64,7 @@
     wire busy_sync;
     wire detection_sync;
     wire error_sync;
+    wire clipped_sync;
 
     sync_2ff u_acknowledge_sync (
         .clk (hclk),
@@ -100,6 +102,12 @@
         .q   (error_sync)
     );
 
+    sync_2ff u_clipped_sync (
+        .clk (hclk),
+        .d   (clipped_toggle),
+        .q   (clipped_sync)
+    );
+
     // ADDRESS DECODE
     wire       address_phase;
     wire       register_space;
@@ -322,6 +330,29 @@
         end
     end
 
+    // CLIPPED
+    // The clipped-packet toggle takes no delay flop: its clear is seen one hclk cycle before the
+    // others' (at most one cycle after the fabric reset's acknowledge), while fabric_reset_seen or
+    // the acknowledge still masks it. CLIPPED thus shows a packet up to two hclk cycles before
+    // DETECTIONS counts it, and never after.
+    reg        clipped_previous;
+    reg        status_clipped;
+    wire       clipped_event;
+
+    always @(posedge hclk)
+        clipped_previous <= clipped_sync;
+
+    assign clipped_event = (clipped_sync != clipped_previous) && !fabric_reset_seen && !fabric_ack_sync;
+
+    always @(posedge hclk) begin
+        if (!hresetn)
+            status_clipped <= 1'b0;
+        else if (clipped_event)
+            status_clipped <= 1'b1;
+        else if (status_write && hwdata[3])
+            status_clipped <= 1'b0;
+    end
+
     // REVISION
     // Tie cells that a metal-only change can swap, all low in the base layers
     wire [3:0]  revision;
@@ -340,7 +371,7 @@
         case (phase_register)
             REGISTER_CTRL:       register_value = {31'd0, ctrl_enable};
             REGISTER_THRESHOLD:  register_value = {16'd0, threshold};
-            REGISTER_STATUS:     register_value = {29'd0, packet_error, reset_seen_sync, busy_sync};
+            REGISTER_STATUS:     register_value = {28'd0, status_clipped, packet_error, reset_seen_sync, busy_sync};
             REGISTER_DETECTIONS: register_value = {16'd0, detections};
             default:             register_value = identifier;
         endcase
--- a/rtl/cobija_bf.v
+++ b/rtl/cobija_bf.v
@@ -66,6 +66,7 @@
     wire        fabric_reset_clk;
     wire        engine_busy;
     wire        detection_toggle;
+    wire        clipped_toggle;
     wire        error_toggle;
 
     ahb_slave #(
@@ -99,6 +100,7 @@
         .fabric_reset_ack   (fabric_reset_ack),
         .engine_busy        (engine_busy),
         .detection_toggle   (detection_toggle),
+        .clipped_toggle     (clipped_toggle),
         .error_toggle       (error_toggle)
     );
 
@@ -224,8 +226,10 @@
         .pk_tvalid         (pk_tvalid),
         .pk_tready         (pk_tready),
         .pk_tlast          (pk_tlast),
+        .pk_clipped        (pk_tdata[57]),
         .toggle_clear      (fabric_reset_clk),
-        .detection_toggle  (detection_toggle)
+        .detection_toggle  (detection_toggle),
+        .clipped_toggle    (clipped_toggle)
     );
 
     // MEMORY CLOCKS
--- a/rtl/det_ctrl.v
+++ b/rtl/det_ctrl.v
@@ -35,8 +35,10 @@
     input  wire         pk_tvalid,
     input  wire         pk_tready,
     input  wire         pk_tlast,
+    input  wire         pk_clipped,
     input  wire         toggle_clear,
-    output reg          detection_toggle
+    output reg          detection_toggle,
+    output reg          clipped_toggle
 );
 
     // PHASE STATE
@@ -140,4 +142,14 @@
             detection_toggle <= !detection_toggle;
     end
 
+    // CLIPPED PACKETS SENT
+    // Flips with the last beat of a packet whose CLIPPED bit is 1, and clears as the detection
+    // toggle does, so STATUS.CLIPPED follows the packets that DETECTIONS counts.
+    always @(posedge clk) begin
+        if (toggle_clear)
+            clipped_toggle <= 1'b0;
+        else if (pk_tvalid && pk_tready && pk_tlast && pk_clipped)
+            clipped_toggle <= !clipped_toggle;
+    end
+
 endmodule
--- a/rtl/revision_ties.v
+++ b/rtl/revision_ties.v
@@ -3,13 +3,15 @@
     output wire [3:0] revision
 );
 
-    wire [3:0] unused_high;
+    wire [3:1] unused_high;
+    wire       unused_low;
 
     // Each bit has a tie-low cell of its own and an open tie-high cell beside it, so that a metal
     // change can move the bit from one to the other. Both carry keep, since synthesis removes a cell
     // that nothing reads.
-    (* keep *) TIELOx1_ASAP7_75t_L u_bit0_low  (.L (revision[0]));
-    (* keep *) TIEHIx1_ASAP7_75t_L u_bit0_high (.H (unused_high[0]));
+    // Revision 1: bit 0 reads its tie-high cell.
+    (* keep *) TIELOx1_ASAP7_75t_L u_bit0_low  (.L (unused_low));
+    (* keep *) TIEHIx1_ASAP7_75t_L u_bit0_high (.H (revision[0]));
     (* keep *) TIELOx1_ASAP7_75t_L u_bit1_low  (.L (revision[1]));
     (* keep *) TIEHIx1_ASAP7_75t_L u_bit1_high (.H (unused_high[1]));
     (* keep *) TIELOx1_ASAP7_75t_L u_bit2_low  (.L (revision[2]));
