--- a/tb/README.rst
+++ b/tb/README.rst
@@ -54,8 +54,8 @@
   the packets counted since the last fabric reset.
 - Every run loads taps.hex and grid.hex over AHB (1664 pipelined writes, all OKAY), and a
   watchdog ends the run after 300 us of simulated time (`+watchdog_us` changes it).
-- ID must read exactly 0xCB0F in bits 31:16, 0 in bits 15:12, the revision of `+revision` (2
-  by default, so 0xCB0F_0205 as in release 2.5) in bits 11:8 and LANES (5) in bits 7:0. A wrong revision field and wrong bits
+- ID must read exactly 0xCB0F in bits 31:16, 0 in bits 15:12, the revision of `+revision` (3
+  by default, so 0xCB0F_0305 as in release 2.6) in bits 11:8 and LANES (5) in bits 7:0. A wrong revision field and wrong bits
   outside it fail as separate checks.
 - Every read of STATUS on the bus is checked against the bench's account of CLIPPED (bit 3),
   and bits 31:4 must be 0 (STATUS.CLIPPED, below).
@@ -678,7 +678,7 @@
 +hclk_period_ns=P             hclk period, 2.0 by default
 +watchdog_us=T                simulated time limit of the run
 +seed=N                       seed of the random resets, 1 by default
-+revision=N                   revision field of ID expected in bits 11:8, 2 by default
++revision=N                   revision field of ID expected in bits 11:8, 3 by default
 ============================  ====================================================================
 
 Other benches
--- a/tb/cobija_bf_tb.sv
+++ b/tb/cobija_bf_tb.sv
@@ -134,8 +134,8 @@
     // ID: the block code, a revision field in bits 11:8 that a metal change can set, and LANES.
     // The bench cannot override the design's LANES, so it is 5 in every run.
     localparam int LANES = 5;
-    int          id_revision = 2;
-    logic [31:0] id_value = {16'hCB0F, 4'h0, 4'h2, 8'(LANES)};
+    int          id_revision = 3;
+    logic [31:0] id_value = {16'hCB0F, 4'h0, 4'h3, 8'(LANES)};
 
     // RESULT
     int     errors = 0;
