--- a/rtl/rumilly_axi_regs.sv
+++ b/rtl/rumilly_axi_regs.sv
@@ -222,12 +222,12 @@
         end
     end
 
-    // IRQ_STATUS, an end wins over a clear
+    // IRQ_STATUS, an end wins over a clear and over START
     always_ff @(posedge core_clock) begin
         if (core_reset)
             irq_status <= 1'b0;
         else
-            irq_status <= acquisition_end || (irq_status && !irq_clear);
+            irq_status <= acquisition_end || (irq_status && !irq_clear && !start);
     end
 
     // last record posted
--- a/rtl/rumilly_axi_slave.sv
+++ b/rtl/rumilly_axi_slave.sv
@@ -47,7 +47,7 @@
     input  logic [31:0] response_data
 );
 
-    localparam logic [31:0] ID_VALUE = {16'h5054, 8'h02, 4'h0, 4'(BUTTERFLIES)};
+    localparam logic [31:0] ID_VALUE = {16'h5054, 8'h03, 4'h0, 4'(BUTTERFLIES)};
 
     localparam logic [2:0] INDEX_CTRL = 3'd1;
     localparam logic [2:0] INDEX_IRQ_STATUS = 3'd3;
