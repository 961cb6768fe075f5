--- a/rtl/tap_access.v
+++ b/rtl/tap_access.v
@@ -63,6 +63,7 @@
     wire        write_request;
     wire        accept;
     wire        refuse;
+    wire        reset_held;
     wire [3:0]  memory_select;
     wire [63:0] memory_word;
     wire [63:0] merged_word;
@@ -71,8 +72,8 @@
     assign request_open = request_sync && !acknowledge && !active;
     assign memory_request = request_kind[0];
     assign write_request = request_kind[1];
-    assign accept = request_open && memory_request && !engine_busy && !compute_reset_seen;
-    assign refuse = request_open && memory_request && (engine_busy || compute_reset_seen);
+    assign accept = request_open && memory_request && !engine_busy && !reset_held;
+    assign refuse = request_open && memory_request && (engine_busy || reset_held);
     assign memory_claim = accept || active;
 
     assign memory_select = 4'b0001 << request_memory;
@@ -153,10 +154,21 @@
     // RESET HANDSHAKES
     // The fabric may drop its request at any time in its own reset, so the flag is
     // acknowledged only once this side has seen the request low and is idle.
+    // A compute reset that comes after the flag has fallen but while its acknowledge is still high
+    // is held pending, and raises the flag only once the acknowledge is low, so that an old
+    // acknowledge never ends the new round trip. A reset that finds the flag high keeps it high
+    // to its end, as before. Memory requests are refused while either is set.
+    reg reset_pending;
+
+    assign reset_held = compute_reset_seen || reset_pending;
+
+    always @(posedge clk)
+        reset_pending <= (rst || reset_pending) && reset_ack_sync && !compute_reset_seen;
+
     always @(posedge clk) begin
-        if (rst)
+        if ((rst || reset_pending) && !reset_ack_sync)
             compute_reset_seen <= 1'b1;
-        else if (reset_ack_sync && !request_sync)
+        else if (reset_ack_sync && !request_sync && !rst)
             compute_reset_seen <= 1'b0;
     end
 
