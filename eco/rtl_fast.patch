--- a/rtl/rumilly_acq_ctrl.sv	2026-12-25 22:36:06.678154005 +0000
+++ b/rtl/rumilly_acq_ctrl.sv	2026-12-25 22:36:06.805093038 +0000
@@ -54,14 +54,15 @@
     output logic [15:0] cycles
 );
 
-    // W, 10 core cycles (9.4 ns)
-    localparam int LIVE_CYCLES = 10;
+    // W, 12 core cycles (9.6 ns at 800 ps): it must cover S = 8 ns and the sync's one-cycle range,
+    // and stay within 10 ns
+    localparam int LIVE_CYCLES = 12;
 
     // Arm rises ARM_DELAY cycles after the edge that ends the accept cycle. From the latest strobe
     // at the pins: lane capture flops and event register (1 lane cycle), toggle (1), two-flop sync
     // into the core (1 to 2 core cycles), edge detect to accept edge (1), ARM_DELAY, arm flop to
     // the lane's two-flop sync (1 to 2 lane cycles). That is 5 + ARM_DELAY to 7 + ARM_DELAY cycles,
-    // 14.1 to 16.0 ns with 10, inside D = 12 to 18 ns; 8 to 12 would also fit.
+    // 12.0 to 13.6 ns with 10 at 800 ps, inside D = 12 to 18 ns; 10 to 15 would also fit.
     localparam int ARM_DELAY = 10;
 
     localparam logic [10:0] TIMEOUT_LAST = 11'd2047;
