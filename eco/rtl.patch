--- a/rtl/rumilly_acq_ctrl.sv
+++ b/rtl/rumilly_acq_ctrl.sv
@@ -293,6 +293,7 @@
                 arm <= 1'b0;
                 unit_flush <= processing;
                 status_aborted <= 1'b1;
+                acquisition_end <= 1'b1;
             end else begin
                 case (state)
                     IDLE: begin
--- a/rtl/rumilly_axi_slave.sv
+++ b/rtl/rumilly_axi_slave.sv
@@ -47,7 +47,7 @@
     input  logic [31:0] response_data
 );
 
-    localparam logic [31:0] ID_VALUE = {16'h5054, 8'h01, 4'h0, 4'(BUTTERFLIES)};
+    localparam logic [31:0] ID_VALUE = {16'h5054, 8'h02, 4'h0, 4'(BUTTERFLIES)};
 
     localparam logic [2:0] INDEX_CTRL = 3'd1;
     localparam logic [2:0] INDEX_IRQ_STATUS = 3'd3;
