--- a/tb/rumilly_pta_tb.sv
+++ b/tb/rumilly_pta_tb.sv
@@ -201,6 +201,7 @@
     // Record port monitor
     int          ready_mode = 0;
     bit          ready_block = 1'b0;
+    bit          ready_pulse = 1'b0;
     int          ready_delay_max = 0;
     int          records_taken = 0;
     logic [63:0] last_taken_record = '0;
@@ -579,7 +580,9 @@
         wait (bench_started);
         forever begin
             core_drive_point();
-            if (ready_block)
+            if (ready_pulse)
+                est_ready = 1'b1;
+            else if (ready_block)
                 est_ready = 1'b0;
             else if (ready_mode == 0)
                 est_ready = 1'b1;
@@ -2535,6 +2538,66 @@
         ready_block = 1'b1;
         finish_acquisition_held(slot);
         check_pilot(slot, "after the refused pilot writes");
+
+        // START meeting the take of a waiting record
+        start_at_record_take(slot, 4, SLVERR);
+        start_at_record_take(slot, 3, OKAY);
+    endtask
+
+    // Ends an acquisition with the record held, then writes START with est_ready high for the one
+    // core cycle that ends ready_edge core edges after the accept edge. The core takes the write in
+    // the cycle that begins one axi_clk cycle after the accept edge and ends on edge 3. With
+    // est_ready in that cycle the record is taken in the cycle of the take and START must be
+    // accepted; one cycle later the record still waits and START is refused.
+    task automatic start_at_record_take(input int slot, input int ready_edge, input int expected);
+        logic [31:0] status;
+        logic [63:0] held;
+        int taken;
+        int outcome;
+        string what;
+        what = $sformatf("START with est_ready on edge %0d after its accept edge", ready_edge);
+        randomize_skew(STROBE_SKEW_NS);
+        ready_block = 1'b1;
+        start_acquisition(slot, -1.0, OKAY);
+        wait_acquisition_end(1'b1, 60000, status);
+        records_since_reset++;
+        if (!status[RECORD_WAITING] || !status[DONE])
+            fail($sformatf("%s: STATUS 0x%08h with the record held, expected done and record_waiting", what, status));
+        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
+        held = est_data;
+        taken = records_taken;
+
+        fork
+            begin
+                @(posedge s_axi_awready);
+                #(core_period_ns * (real'(ready_edge) - 1.5));
+                ready_pulse = 1'b1;
+                #(core_period_ns);
+                ready_pulse = 1'b0;
+            end
+            axi_write(CTRL_ADDRESS, START, 4'hf, outcome);
+        join
+        if (outcome != expected)
+            fail($sformatf("%s gave %s, expected %s", what, outcome_name(outcome), outcome_name(expected)));
+        core_cycles(4);
+        if (records_taken != taken + 1 || last_taken_record !== held)
+            fail($sformatf("%s: the held record was not taken once", what));
+
+        // an accepted START runs until ABORT
+        read_register(STATUS_ADDRESS, status, {what, ": STATUS"});
+        if (status[RECORD_WAITING])
+            fail($sformatf("%s: STATUS 0x%08h still has record_waiting", what, status));
+        if (expected == OKAY) begin
+            starts_since_reset++;
+            if (!status[BUSY] || status[DONE])
+                fail($sformatf("%s: STATUS 0x%08h, expected busy without done", what, status));
+            write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, {what, ": ABORT"});
+            read_expect(STATUS_ADDRESS, 32'h20, 32'h3f, OKAY, {what, ": STATUS after ABORT"});
+            write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear after ABORT"});
+        end else if (status[BUSY] || !status[DONE]) begin
+            fail($sformatf("%s: STATUS 0x%08h, expected done alone", what, status));
+        end
+        ready_block = 1'b0;
     endtask
 
     // Ends the acquisition with est_ready held low, then tries START while the record waits.
