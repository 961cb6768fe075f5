--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -285,8 +285,8 @@
     end
 
     // STATUS
-    // The toggles pass one more flop so that an edge caused by a compute reset arrives
-    // no earlier than the reset flag, which masks it.
+    // The toggles pass one more flop than the fabric reset's acknowledge, so the edge of
+    // their clear arrives while the acknowledge still masks it.
     reg        detection_delayed;
     reg        detection_previous;
     reg        error_delayed;
@@ -303,8 +303,8 @@
         error_previous <= error_delayed;
     end
 
-    assign detection_event = (detection_delayed != detection_previous) && !reset_seen_sync;
-    assign error_event = (error_delayed != error_previous) && !reset_seen_sync;
+    assign detection_event = (detection_delayed != detection_previous) && !fabric_reset_seen && !fabric_ack_sync;
+    assign error_event = (error_delayed != error_previous) && !fabric_reset_seen && !fabric_ack_sync;
 
     always @(posedge hclk) begin
         if (!hresetn) begin
--- a/rtl/cobija_bf.v
+++ b/rtl/cobija_bf.v
@@ -63,6 +63,7 @@
     wire [31:0] read_data;
     wire        compute_reset_seen;
     wire        fabric_reset_ack;
+    wire        fabric_reset_clk;
     wire        engine_busy;
     wire        detection_toggle;
     wire        error_toggle;
@@ -128,6 +129,7 @@
         .read_data          (read_data),
         .compute_reset_seen (compute_reset_seen),
         .fabric_reset_ack   (fabric_reset_ack),
+        .fabric_reset_clk   (fabric_reset_clk),
         .engine_busy        (engine_busy),
         .memory_claim       (memory_claim),
         .config_enable      (config_enable),
@@ -166,6 +168,7 @@
         .chbuf_half   (input_half),
         .chbuf_addr   (input_addr),
         .chbuf_wdata  (input_wdata),
+        .toggle_clear (fabric_reset_clk),
         .error_toggle (error_toggle)
     );
 
@@ -221,6 +224,7 @@
         .pk_tvalid         (pk_tvalid),
         .pk_tready         (pk_tready),
         .pk_tlast          (pk_tlast),
+        .toggle_clear      (fabric_reset_clk),
         .detection_toggle  (detection_toggle)
     );
 
--- a/rtl/det_ctrl.v
+++ b/rtl/det_ctrl.v
@@ -35,6 +35,7 @@
     input  wire         pk_tvalid,
     input  wire         pk_tready,
     input  wire         pk_tlast,
+    input  wire         toggle_clear,
     output reg          detection_toggle
 );
 
@@ -131,8 +132,9 @@
     end
 
     // PACKETS SENT
+    // A compute reset leaves the toggle alone, so a packet sent just before it is still counted.
     always @(posedge clk) begin
-        if (rst)
+        if (toggle_clear)
             detection_toggle <= 1'b0;
         else if (pk_tvalid && pk_tready && pk_tlast)
             detection_toggle <= !detection_toggle;
--- a/rtl/det_in.v
+++ b/rtl/det_in.v
@@ -19,6 +19,7 @@
     output reg  [7:0]   chbuf_addr,
     output reg  [63:0]  chbuf_wdata,
 
+    input  wire         toggle_clear,
     output reg          error_toggle
 );
 
@@ -105,7 +106,7 @@
     reg [1:0] error_holdoff;
 
     always @(posedge clk) begin
-        if (rst) begin
+        if (toggle_clear) begin
             error_pending <= 1'b0;
             error_holdoff <= 2'd0;
             error_toggle <= 1'b0;
--- a/rtl/tap_access.v
+++ b/rtl/tap_access.v
@@ -16,6 +16,7 @@
     output reg  [31:0]  read_data,
     output reg          compute_reset_seen,
     output reg          fabric_reset_ack,
+    output wire         fabric_reset_clk,   // fabric reset seen on clk
 
     input  wire         engine_busy,
     output wire         memory_claim,
@@ -53,6 +54,8 @@
         .q   (fabric_reset_sync)
     );
 
+    assign fabric_reset_clk = fabric_reset_sync;
+
     // REQUEST DECODE
     reg  [1:0]  step;           // 1 read issued, 2 read data valid, 3 write issued
     wire        request_open;
@@ -99,6 +102,10 @@
             if (refuse)
                 acknowledge <= 1'b1;
 
+            // A held fabric reset must stop the engine, and its push waits for the reset to end.
+            if (fabric_reset_sync)
+                config_enable <= 1'b0;
+
             // read, merge and write
             if (accept) begin
                 step <= 2'd1;
