--- a/tb/rumilly_pta_tb.sv
+++ b/tb/rumilly_pta_tb.sv
@@ -1302,8 +1302,8 @@
         monitors_on = 1'b1;
         core_cycles(CORE_RELEASE_CYCLES + 2);
         read_register(ID_ADDRESS, value, "ID");
-        if (value[31:16] != 16'h5054 || value[15:8] != 8'h02 || value[7:4] != 0)
-            fail($sformatf("ID reads 0x%08h, expected 0x5054_02_0B", value));
+        if (value[31:16] != 16'h5054 || value[15:8] != 8'h03 || value[7:4] != 0)
+            fail($sformatf("ID reads 0x%08h, expected 0x5054_03_0B", value));
         butterflies = int'(value[3:0]);
         if (butterflies != 1 && butterflies != 2)
             fail($sformatf("ID gives %0d butterflies, supported are 1 and 2", butterflies));
@@ -1631,6 +1631,17 @@
             fail($sformatf("%s: a record or irq followed the abort", what));
     endtask
 
+    // An accepted START that found IRQ_STATUS set with irq high: irq falls on the edge at which
+    // the START's BVALID rises, and the bit reads 0.
+    task automatic expect_start_cleared(input string what);
+        real response_ns;
+        response_ns = bvalid_rise_ns;
+        if (irq !== 1'b0 || !same_edge(irq_fall_ns, response_ns))
+            fail($sformatf("%s: irq %b, fell %0.2f core_clk cycles after the START's BVALID rose, expected on that edge",
+                           what, irq, (irq_fall_ns - response_ns) / core_period_ns));
+        read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS after START"});
+    endtask
+
     task automatic test_errors();
         int slot;
         int rises;
@@ -1708,6 +1719,7 @@
         lanes_at_core_rate();
         timeout_boundary();
         abort_on_locked(slot);
+        start_on_locked_ends(slot);
         acquire(slot, -1.0, "after the ABORT cases on locked lanes");
     endtask
 
@@ -1807,6 +1819,7 @@
     // placed a fixed number of core cycles after the START handshake meets the same lane timing
     // every time, so each of its events falls on the same core cycle counted from that edge.
     real locked_ns = 0.0;
+    int  locked_valid_cycle = 0;
 
     function automatic int locked_cycle(input real time_ns);
         return int'($floor((time_ns - locked_ns) / core_period_ns + 0.5));
@@ -1960,6 +1973,7 @@
         finish_acquisition(1'b1, "locked reference", peak_slot);
         valid_cycle[0] = locked_cycle(valid_rise_ns - 0.75 * core_period_ns);
         valid_cycle[1] = valid_cycle[0] + 1;
+        locked_valid_cycle = valid_cycle[0];
         capture_cycle = valid_cycle[0] - last_cycles;
         if (verbose)
             $display("locked reference: est_valid rose on core cycle %0d, capture done in cycle %0d",
@@ -2081,6 +2095,215 @@
             lane_strobe_enable[lane] = 1'b1;
     endtask
 
+    // START against the end of a locked acquisition. An end decided in cycle n sets IRQ_STATUS on
+    // edge n + 2, so a START taken in cycle n + 1 meets the end in its own cycle, and the end must
+    // win, while a START taken later clears the bit that the end set. The core takes a write only
+    // in a cycle that begins on an axi_clk edge, which is an even one here. Of the two strobe
+    // shifts of an alignment error, the one decided in an odd cycle therefore puts the end on a
+    // take, and the other puts it one cycle before one. irq rises on n + 3 after an end decided in
+    // an odd cycle and on n + 4 after one in an even cycle, which tells the two shifts apart.
+
+    // A locked alignment error whose lanes then go quiet, so that an acquisition started at its
+    // end waits for strobes until it times out
+    task automatic locked_misaligned(input int slot, input int shift);
+        real quiet_ns;
+        locked_start(slot, LOCKED_STROBE_CYCLES + shift, 2);
+        quiet_ns = locked_ns + real'(LOCKED_STROBE_CYCLES + shift + 80) * core_period_ns;
+        fork
+            begin
+                wait_until(quiet_ns);
+                for (int lane = 0; lane < 4; lane++)
+                    lane_strobe_enable[lane] = 1'b0;
+            end
+        join_none
+    endtask
+
+    // After a START taken in the cycle of an end: the new acquisition runs, the end's bit stays
+    // set, and irq rose once since rises was counted, on core cycle irq_cycle, and is still high.
+    task automatic expect_end_won(input string what, input int irq_cycle, input int rises);
+        logic [31:0] status;
+        read_register(STATUS_ADDRESS, status, what);
+        if (!status[BUSY] || status[5:2] != 0)
+            fail($sformatf("%s: STATUS 0x%08h, expected busy with bits 2 to 5 clear", what, status));
+        read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS"});
+        if (irq !== 1'b1 || irq_rise_count != rises + 1 || locked_cycle(irq_rise_ns) != irq_cycle)
+            fail($sformatf("%s: irq %b, rose %0d times, last on core cycle %0d, expected once on %0d", what, irq,
+                           irq_rise_count - rises, locked_cycle(irq_rise_ns), irq_cycle));
+    endtask
+
+    task automatic start_on_locked_ends(input int slot);
+        int    end_irq [2];
+        int    decided [2];
+        int    odd;
+        int    even;
+        int    timeout_irq;
+        int    timeout_take;
+        int    irq_cycle;
+        int    rises;
+        int    outcome;
+        int    taken;
+        int    valid;
+        int    shift;
+        string what;
+        logic [31:0] status;
+        logic [31:0] value;
+
+        // references: a timeout, and the alignment error of each shift
+        locked_start(slot, -1, -1);
+        locked_error_end(TIMEOUT, "locked timeout", timeout_irq);
+        for (shift = 0; shift < 2; shift++) begin
+            locked_misaligned(slot, shift);
+            locked_error_end(ALIGN_ERROR, $sformatf("locked alignment error, strobe %0d later", shift), end_irq[shift]);
+        end
+        if (end_irq[1] == end_irq[0]) begin
+            decided[0] = end_irq[0] - 4;
+            decided[1] = end_irq[1] - 3;
+        end else if (end_irq[1] == end_irq[0] + 2) begin
+            decided[0] = end_irq[0] - 3;
+            decided[1] = end_irq[1] - 4;
+        end else begin
+            fail($sformatf("alignment errors raised irq on core cycles %0d and %0d with the strobe one cycle apart",
+                           end_irq[0], end_irq[1]));
+            return;
+        end
+        odd = (decided[0] % 2 != 0) ? 0 : 1;
+        even = 1 - odd;
+        if (verbose)
+            $display("alignment errors decided in core cycles %0d and %0d, timeout irq on %0d", decided[0], decided[1],
+                     timeout_irq);
+
+        // in the cycle before the end is decided: refused while busy, and the end is the acquisition's own
+        what = "START in the cycle before an alignment error";
+        locked_misaligned(slot, odd);
+        rises = irq_rise_count;
+        write_at(decided[odd] - 1, CTRL_ADDRESS, START, what, outcome);
+        if (outcome != SLVERR)
+            fail($sformatf("%s gave %s, expected SLVERR", what, outcome_name(outcome)));
+        locked_error_end(ALIGN_ERROR, what, irq_cycle);
+        if (irq_cycle != end_irq[odd] || irq_rise_count != rises + 1)
+            fail($sformatf("%s: irq rose %0d times, last on core cycle %0d, expected once on %0d", what,
+                           irq_rise_count - rises, irq_cycle, end_irq[odd]));
+
+        // in the cycle of the end: the end wins and the new acquisition runs with the bit set
+        what = "START in the cycle of an alignment error";
+        locked_misaligned(slot, odd);
+        rises = irq_rise_count;
+        write_at(decided[odd] + 1, CTRL_ADDRESS, START, what, outcome);
+        if (outcome != OKAY)
+            fail($sformatf("%s gave %s, expected OKAY", what, outcome_name(outcome)));
+        else
+            starts_since_reset++;
+        expect_end_won(what, end_irq[odd], rises);
+
+        // refused while busy, and START with ABORT taken as ABORT alone: neither touches the bit
+        write_expect(CTRL_ADDRESS, START, 4'hf, SLVERR, {what, ": START while busy with the bit set"});
+        read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS after START while busy"});
+        write_expect(CTRL_ADDRESS, START | ABORT, 4'hf, OKAY, {what, ": START and ABORT with the bit set"});
+        read_register(STATUS_ADDRESS, status, what);
+        if (status[5:0] != 6'(1 << ABORTED))
+            fail($sformatf("%s: STATUS 0x%08h after START and ABORT, expected aborted alone", what, status));
+        read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS after START and ABORT"});
+        if (irq !== 1'b1 || irq_rise_count != rises + 1)
+            fail($sformatf("%s: irq %b and %0d rises after START while busy and START with ABORT, expected high from one",
+                           what, irq, irq_rise_count - rises));
+        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
+
+        // The new acquisition times out on a fixed edge with the bit still set. A clear taken six
+        // or more core cycles before that irq edge leaves the timeout's own bit, which raises irq
+        // again, while one taken two cycles before or later removes the end with the bit. At four
+        // cycles before, the end falls in the cycle of the take or the one before, and either
+        // outcome is right.
+        for (int offset = -8; offset <= 0; offset += 2) begin
+            what = $sformatf("bit left set by the end, clear accepted %0d core_clk cycles from the timeout's irq edge", offset);
+            locked_misaligned(slot, odd);
+            write_at(decided[odd] + 1, CTRL_ADDRESS, START, what, outcome);
+            if (outcome != OKAY)
+                fail($sformatf("%s: START gave %s, expected OKAY", what, outcome_name(outcome)));
+            else
+                starts_since_reset++;
+            axi_cycles(2);
+            rises = irq_rise_count;
+            timeout_take = decided[odd] + 1;
+            write_at(timeout_take + timeout_irq + offset + 2, IRQ_STATUS_ADDRESS, 32'h1, what, outcome);
+            wait_until(locked_ns + real'(timeout_take + timeout_irq + 20) * core_period_ns);
+            read_register(IRQ_STATUS_ADDRESS, value, what);
+            if (offset == -4)
+                expect_after_clear(value[0], 1'b0, timeout_take + timeout_irq, rises, what);
+            else
+                expect_after_clear(offset < -4, offset < -4, timeout_take + timeout_irq, rises, what);
+            if (value[0])
+                write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
+        end
+
+        // two cycles after the end: the START clears its bit, and irq falls with the START's BVALID
+        what = "START two core cycles after an alignment error";
+        locked_misaligned(slot, odd);
+        rises = irq_rise_count;
+        write_at(decided[odd] + 3, CTRL_ADDRESS, START, what, outcome);
+        if (outcome != OKAY)
+            fail($sformatf("%s gave %s, expected OKAY", what, outcome_name(outcome)));
+        else
+            starts_since_reset++;
+        if (irq_rise_count != rises + 1 || locked_cycle(irq_rise_ns) != end_irq[odd])
+            fail($sformatf("%s: irq rose %0d times, last on core cycle %0d, expected once on %0d", what,
+                           irq_rise_count - rises, locked_cycle(irq_rise_ns), end_irq[odd]));
+        expect_start_cleared(what);
+        write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, {what, ": ABORT"});
+        expect_abort(what, valid_rises);
+
+        // one cycle after the end: the START clears the bit before irq can rise
+        what = "START one core cycle after an alignment error";
+        locked_misaligned(slot, even);
+        rises = irq_rise_count;
+        write_at(decided[even] + 2, CTRL_ADDRESS, START, what, outcome);
+        if (outcome != OKAY)
+            fail($sformatf("%s gave %s, expected OKAY", what, outcome_name(outcome)));
+        else
+            starts_since_reset++;
+        axi_cycles(2);
+        if (irq !== 1'b0 || irq_rise_count != rises)
+            fail($sformatf("%s: irq %b, rose %0d times for an end that the START cleared", what, irq, irq_rise_count - rises));
+        read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS"});
+        write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, {what, ": ABORT"});
+        expect_abort(what, valid_rises);
+
+        // A record taken at once, on the shift that ends it in a take cycle. est_valid rises on
+        // core cycle v, the record is taken on edge v + 1, and the end is in cycle v + 1.
+        shift = (locked_valid_cycle % 2 == 0) ? 1 : 0;
+        valid = locked_valid_cycle + shift;
+        what = "START in the cycle of a record end";
+        locked_start(slot, LOCKED_STROBE_CYCLES + shift, -1);
+        rises = irq_rise_count;
+        taken = records_taken;
+        write_at(valid + 1, CTRL_ADDRESS, START, what, outcome);
+        records_since_reset++;
+        if (outcome != OKAY)
+            fail($sformatf("%s gave %s, expected OKAY", what, outcome_name(outcome)));
+        else
+            starts_since_reset++;
+        if (locked_cycle(valid_rise_ns - 0.75 * core_period_ns) != valid || valid_rises != acquisition_rises + 1)
+            fail($sformatf("%s: est_valid rose %0d times, last on core cycle %0d, expected once on %0d", what,
+                           valid_rises - acquisition_rises, locked_cycle(valid_rise_ns - 0.75 * core_period_ns), valid));
+        if (records_taken != taken + 1 || last_taken_record !== expected_record(slot, records_since_reset))
+            fail($sformatf("%s: %0d records taken, the last %016h, expected one, %016h", what, records_taken - taken,
+                           last_taken_record, expected_record(slot, records_since_reset)));
+        expect_end_won(what, valid + 3, rises);
+
+        // ABORT with the bit still set from an earlier end: the bit stays and irq has no new edge
+        write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, {what, ": ABORT with the bit set"});
+        read_register(STATUS_ADDRESS, status, what);
+        if (status[5:0] != 6'(1 << ABORTED))
+            fail($sformatf("%s: STATUS 0x%08h after ABORT, expected aborted alone", what, status));
+        read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS after ABORT"});
+        if (irq !== 1'b1 || irq_rise_count != rises + 1)
+            fail($sformatf("%s: ABORT with the bit set left irq %b and gave it %0d new edges", what, irq,
+                           irq_rise_count - rises - 1));
+        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
+        core_cycles(40);
+        for (int lane = 0; lane < 4; lane++)
+            lane_strobe_enable[lane] = 1'b1;
+    endtask
+
     // A write and a read presented in the same cycle: the write goes first, so the read returns
     // what it wrote. Driven here while the master process is idle.
     task automatic write_and_read_together(input logic [11:0] address, input logic [31:0] value);
@@ -2209,7 +2432,7 @@
         power_on();
         ready_mode = 0;
 
-        read_expect(ID_ADDRESS, 32'h5054_0200, 32'hffff_fff0, OKAY, "ID");
+        read_expect(ID_ADDRESS, 32'h5054_0300, 32'hffff_fff0, OKAY, "ID");
         write_expect(ID_ADDRESS, 32'h0, 4'hf, SLVERR, "ID is read-only");
         read_expect(CTRL_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "CTRL reads as 0");
         read_expect(STATUS_ADDRESS, 32'h0, 32'hffff_f0bf, OKAY, "STATUS after reset");
@@ -2375,20 +2598,19 @@
             $display("%s: IRQ_STATUS %0d, irq rose %0d times", what, value, irq_rise_count - rises);
     endtask
 
-    // IRQ_STATUS against ABORT and against a clear while an acquisition ends. The strobes are held
+    // IRQ_STATUS against ABORT, START and a clear while an acquisition ends. The strobes are held
     // off, so every acquisition here times out, and its end raises irq on a fixed axi_clk edge
     // counted from the START handshake (end_irq). A clear accepted on edge end_irq + offset is
-    // taken by the core one axi_clk cycle later. With the bit already set, a clear accepted six or
-    // more core cycles before end_irq leaves the end's own bit, and irq rises again on end_irq,
-    // while one accepted two cycles before end_irq or later removes the end with the bit, so that
-    // the end raises no irq. At four cycles before, the end falls in the core cycle of the take or
-    // the one before it, and either outcome is right. With the bit cleared before START, as
-    // software must, the end raises irq whatever the offset.
+    // taken by the core one axi_clk cycle later. START clears the bit, so a clear accepted before
+    // end_irq finds it clear and leaves the end's bit, one accepted on end_irq or later clears
+    // it, and the end raises irq whatever the offset. An end merged into a bit that is still set
+    // is tried on locked lanes, where a START taken in the cycle of an end leaves the bit set.
     task automatic interrupt_rules(input int slot);
         int end_irq;
         int rises;
         int outcome;
         bit was_set;
+        real clear_ns;
         logic [31:0] status;
         logic [31:0] value;
         enable_irq();
@@ -2422,11 +2644,16 @@
             axi_cycles(3);
         end
 
-        // ABORT, START without a clear, and a clear accepted around the end
+        // ABORT, then START without a clear. The START clears the ABORT's bit, so irq falls with the
+        // START's BVALID and rises again only at the new end, and a clear accepted around that end
+        // finds the bit clear unless the end came first. A START after a round that left the
+        // timeout's bit set clears that bit the same way.
         for (int offset = -8; offset <= 0; offset += 2) begin
-            read_register(IRQ_STATUS_ADDRESS, value, "IRQ_STATUS before ABORT");
+            read_register(IRQ_STATUS_ADDRESS, value, "IRQ_STATUS before START");
             was_set = value[0];
             locked_start(slot, -1, -1);
+            if (was_set)
+                expect_start_cleared("START with the last timeout's bit set");
             core_cycles(60);
             rises = irq_rise_count;
             write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, "ABORT");
@@ -2434,24 +2661,16 @@
             if (status[5:0] != 6'(1 << ABORTED))
                 fail($sformatf("ABORT: STATUS 0x%08h, expected aborted alone", status));
             read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, "IRQ_STATUS after ABORT");
-            if (was_set && (irq !== 1'b1 || irq_rise_count != rises))
-                fail("ABORT with IRQ_STATUS already set gave irq a new edge");
-            if (!was_set && (irq !== 1'b1 || !same_edge(irq_rise_ns, bvalid_rise_ns + 2.0 * core_period_ns)))
+            if (irq !== 1'b1 || irq_rise_count != rises + 1 || !same_edge(irq_rise_ns, bvalid_rise_ns + 2.0 * core_period_ns))
                 fail("irq did not rise one axi_clk cycle after the ABORT's BVALID");
 
             locked_start(slot, -1, -1);
-            if (irq !== 1'b1)
-                fail("irq low after ABORT and START without a clear");
+            expect_start_cleared("START after ABORT without a clear");
             rises = irq_rise_count;
             write_at(end_irq + offset + 2, IRQ_STATUS_ADDRESS, 32'h1, "IRQ_STATUS clear near the end", outcome);
             wait_until(locked_ns + real'(end_irq + 20) * core_period_ns);
-            read_register(IRQ_STATUS_ADDRESS, value, "IRQ_STATUS");
-            if (offset == -4)
-                expect_after_clear(value[0], 1'b0, end_irq, rises,
-                                   $sformatf("bit set, clear accepted %0d core_clk cycles from the end's irq edge", offset));
-            else
-                expect_after_clear(offset < -4, offset < -4, end_irq, rises,
-                                   $sformatf("bit set, clear accepted %0d core_clk cycles from the end's irq edge", offset));
+            expect_after_clear(offset < 0, 1'b1, end_irq, rises,
+                               $sformatf("bit cleared by START, clear accepted %0d core_clk cycles from the end's irq edge", offset));
         end
 
         // the same with the bit cleared before START
@@ -2466,6 +2685,23 @@
             write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, "IRQ_STATUS clear");
         end
 
+        // A clear accepted just before START: irq falls four core cycles after the clear's accept
+        // edge, the START finds the bit clear, and the new end raises irq once.
+        locked_start(slot, -1, -1);
+        core_cycles(60);
+        write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, "ABORT before the clear and START");
+        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, "IRQ_STATUS clear just before START");
+        clear_ns = awready_rise_ns;
+        rises = irq_rise_count;
+        locked_start(slot, -1, -1);
+        if (irq !== 1'b0 || irq_rise_count != rises || !same_edge(irq_fall_ns, clear_ns + 4.0 * core_period_ns))
+            fail($sformatf("clear just before START: irq %b, fell %0.2f core_clk cycles after the clear was accepted, expected 4",
+                           irq, (irq_fall_ns - clear_ns) / core_period_ns));
+        read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "IRQ_STATUS after a clear and START");
+        wait_until(locked_ns + real'(end_irq + 20) * core_period_ns);
+        expect_after_clear(1'b1, 1'b1, end_irq, rises, "end after a clear just before START");
+        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, "IRQ_STATUS clear");
+
         // a clear right after an ABORT
         locked_start(slot, -1, -1);
         core_cycles(60);
@@ -2528,6 +2764,7 @@
         read_register(STATUS_ADDRESS, after, "STATUS while busy");
         if (after[7:0] != earlier[7:0])
             fail($sformatf("START while busy changed STATUS from 0x%08h to 0x%08h", earlier, after));
+        read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "IRQ_STATUS after START while busy");
         core_cycles(4000);
         for (int n = 0; n < 4; n++) begin
             bin = random_below(512);
@@ -2539,23 +2776,30 @@
         finish_acquisition_held(slot);
         check_pilot(slot, "after the refused pilot writes");
 
-        // START meeting the take of a waiting record
-        start_at_record_take(slot, 4, SLVERR);
-        start_at_record_take(slot, 3, OKAY);
+        // START meeting the take of a waiting record, with the record's interrupt cleared and pending
+        start_at_record_take(slot, 4, SLVERR, 1'b0);
+        start_at_record_take(slot, 3, OKAY, 1'b0);
+        start_at_record_take(slot, 3, OKAY, 1'b1);
+        start_at_record_take(slot, 2, OKAY, 1'b1);
     endtask
 
     // Ends an acquisition with the record held, then writes START with est_ready high for the one
     // core cycle that ends ready_edge core edges after the accept edge. The core takes the write in
     // the cycle that begins one axi_clk cycle after the accept edge and ends on edge 3. With
     // est_ready in that cycle the record is taken in the cycle of the take and START must be
-    // accepted; one cycle later the record still waits and START is refused.
-    task automatic start_at_record_take(input int slot, input int ready_edge, input int expected);
+    // accepted; one cycle later the record still waits and START is refused. On edge 2 the record
+    // is taken just before the take. With pending, IRQ_STATUS is left set from the record's end: an
+    // accepted START clears it and the record's end raises no further interrupt.
+    task automatic start_at_record_take(input int slot, input int ready_edge, input int expected, input bit pending);
         logic [31:0] status;
         logic [63:0] held;
         int taken;
         int outcome;
+        int rises;
         string what;
         what = $sformatf("START with est_ready on edge %0d after its accept edge", ready_edge);
+        if (pending)
+            what = {what, ", the record's interrupt pending"};
         randomize_skew(STROBE_SKEW_NS);
         ready_block = 1'b1;
         start_acquisition(slot, -1.0, OKAY);
@@ -2563,9 +2807,11 @@
         records_since_reset++;
         if (!status[RECORD_WAITING] || !status[DONE])
             fail($sformatf("%s: STATUS 0x%08h with the record held, expected done and record_waiting", what, status));
-        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
+        if (!pending)
+            write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
         held = est_data;
         taken = records_taken;
+        rises = irq_rise_count;
 
         fork
             begin
@@ -2579,6 +2825,8 @@
         join
         if (outcome != expected)
             fail($sformatf("%s gave %s, expected %s", what, outcome_name(outcome), outcome_name(expected)));
+        if (pending && expected == OKAY)
+            expect_start_cleared(what);
         core_cycles(4);
         if (records_taken != taken + 1 || last_taken_record !== held)
             fail($sformatf("%s: the held record was not taken once", what));
@@ -2591,11 +2839,19 @@
             starts_since_reset++;
             if (!status[BUSY] || status[DONE])
                 fail($sformatf("%s: STATUS 0x%08h, expected busy without done", what, status));
+            if (irq !== 1'b0 || irq_rise_count != rises)
+                fail($sformatf("%s: irq %b and %0d rises after the START", what, irq, irq_rise_count - rises));
             write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, {what, ": ABORT"});
             read_expect(STATUS_ADDRESS, 32'h20, 32'h3f, OKAY, {what, ": STATUS after ABORT"});
             write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear after ABORT"});
-        end else if (status[BUSY] || !status[DONE]) begin
-            fail($sformatf("%s: STATUS 0x%08h, expected done alone", what, status));
+        end else begin
+            if (status[BUSY] || !status[DONE])
+                fail($sformatf("%s: STATUS 0x%08h, expected done alone", what, status));
+            read_expect(IRQ_STATUS_ADDRESS, 32'(pending), 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS after the refused START"});
+            if (irq !== pending || irq_rise_count != rises)
+                fail($sformatf("%s: irq %b and %0d rises after the refused START", what, irq, irq_rise_count - rises));
+            if (pending)
+                write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
         end
         ready_block = 1'b0;
     endtask
@@ -2606,13 +2862,18 @@
         logic [31:0] after;
         logic [63:0] held;
         int peak_slot;
+        int rises;
         wait_acquisition_end(1'b1, 60000, status);
         if (!status[RECORD_WAITING] || !status[DONE] || status[BUSY])
             fail($sformatf("STATUS 0x%08h with the record held, expected done and record_waiting", status));
         if (est_valid !== 1'b1)
             fail("est_valid low while the record waits");
         held = est_data;
+        rises = irq_rise_count;
         write_expect(CTRL_ADDRESS, START, 4'hf, SLVERR, "START while a record waits");
+        read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, "IRQ_STATUS after START while a record waits");
+        if (irq !== 1'b1 || irq_rise_count != rises)
+            fail($sformatf("START while a record waits left irq %b and gave it %0d new edges", irq, irq_rise_count - rises));
         core_cycles(2000);
         read_register(STATUS_ADDRESS, after, "STATUS while the record waits");
         if (after[7:0] != status[7:0])
@@ -2972,6 +3233,7 @@
         end
 
         core_reset_around_abort(slot);
+        core_reset_around_start(slot);
         randomize_skew(STROBE_SKEW_NS);
         acquire(slot, -1.0, "acquisition after the core resets in transfers");
 
@@ -3085,6 +3347,7 @@
         end
 
         axi_reset_around_abort(slot);
+        axi_reset_around_start(slot);
         enable_irq();
         randomize_skew(STROBE_SKEW_NS);
         acquire(slot, -1.0, "acquisition after the axi resets in transfers");
@@ -3161,6 +3424,83 @@
             fail("ABORT with a core reset: no single assertion edge of the reset explains every round");
     endtask
 
+    // The same core reset around a START written while IRQ_STATUS is set from an ABORT. The reset
+    // clears the bit whether or not the core took the START. A START answered before the reset was
+    // asserted cleared the bit itself, with irq falling on its BVALID edge; one that the reset
+    // kept from the port is accepted after the release and starts an acquisition.
+    task automatic core_reset_around_start(input int slot);
+        int  outcome;
+        int  rises;
+        int  expected;
+        real accept_ns;
+        real asserted_ns;
+        real response_ns;
+        bit  accepted;
+        bit  matched [2];
+        bit  explained [2];
+        string what;
+        string seen;
+        logic [31:0] status;
+        explained = '{1'b1, 1'b1};
+        for (int offset = 0; offset < 10; offset++) begin
+            what = $sformatf("START with core_rst_n falling %0d core_clk cycles in", offset);
+            start_plain(slot);
+            core_cycles(40);
+            write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, {what, ": ABORT"});
+            axi_cycles(2);
+            if (irq !== 1'b1)
+                fail($sformatf("%s: irq low after the ABORT", what));
+            axi_drive_point();
+            accept_ns = now_ns() + 3.75 * core_period_ns;
+            rises = irq_rise_count;
+            fork
+                axi_write(CTRL_ADDRESS, START, 4'hf, outcome);
+                begin
+                    core_cycles(offset);
+                    core_reset(CORE_RESET_CYCLES, offset % 2);
+                end
+            join
+            accepted = last_accept_ns < core_reset_rise_ns;
+            response_ns = bvalid_rise_ns;
+            for (int late = 0; late < 2; late++) begin
+                asserted_ns = core_reset_fall_ns + (1.75 + real'(late)) * core_period_ns;
+                matched[late] = 1'b0;
+                if (asserted_ns < accept_ns - 0.5 * core_period_ns) begin
+                    matched[late] = !accepted && outcome == OKAY;
+                end else if (accepted && same_edge(awready_rise_ns, accept_ns)) begin
+                    expected = (asserted_ns < response_ns - 0.5 * core_period_ns) ? SLVERR : OKAY;
+                    if (expected == OKAY && asserted_ns > response_ns + 0.5 * core_period_ns)
+                        matched[late] = outcome == OKAY && same_edge(irq_fall_ns, response_ns);
+                    else
+                        matched[late] = outcome == expected;
+                end
+                explained[late] &= matched[late];
+            end
+            seen = accepted ? "accepted" : "accepted after the release";
+            seen = $sformatf("%s, %s, irq fell %0.2f core_clk cycles after BVALID", seen, outcome_name(outcome),
+                             (irq_fall_ns - response_ns) / core_period_ns);
+            if (!matched[0] && !matched[1])
+                fail($sformatf("%s: %s, AWREADY %0.2f and BVALID %0.2f core_clk cycles after the aimed accept edge", what,
+                               seen, (awready_rise_ns - accept_ns) / core_period_ns, (response_ns - accept_ns) / core_period_ns));
+            if (verbose)
+                $display("%s: %s", what, seen);
+            if (irq_rise_count != rises)
+                fail($sformatf("%s: irq rose %0d times", what, irq_rise_count - rises));
+            core_cycles(CORE_RELEASE_CYCLES + 1);
+            read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS after the reset"});
+            if (irq !== 1'b0)
+                fail($sformatf("%s: irq high after the reset", what));
+            read_register(STATUS_ADDRESS, status, what);
+            if (status[BUSY] != !accepted)
+                fail($sformatf("%s: STATUS 0x%08h, expected %s", what, status, accepted ? "idle" : "busy"));
+            if (status[BUSY])
+                starts_since_reset++;
+            settle_idle(what);
+        end
+        if (!explained[0] && !explained[1])
+            fail("START with a core reset: no single assertion edge of the reset explains every round");
+    endtask
+
     // An axi reset whose pin falls in each axi_clk cycle from the accept edge of an ABORT of an
     // acquisition that would time out. The slave's synchronized reset is asserted on the second or
     // third axi_clk edge after the pin falls, the same one in every round. Asserted on the accept
@@ -3241,6 +3581,92 @@
             lane_strobe_enable[lane] = 1'b1;
     endtask
 
+    // The same axi reset around a START written while IRQ_STATUS is set from an ABORT. Asserted
+    // on the accept edge, the START never reaches the core and the bit stays set. Asserted later,
+    // the core takes it, the acquisition starts and the bit is cleared. irq is low from the
+    // slave's reset either way, and IRQ_ENABLE written again raises it only where the bit was left.
+    task automatic axi_reset_around_start(input int slot);
+        int  outcome;
+        real accept_ns;
+        real asserted_ns;
+        bit  accepted;
+        bit  taken;
+        bit  held;
+        bit  matched [2];
+        bit  explained [2];
+        string what;
+        string seen;
+        logic [31:0] status;
+        logic [31:0] value;
+        explained = '{1'b1, 1'b1};
+        for (int offset = 1; offset < 5; offset++) begin
+            what = $sformatf("START with axi_aresetn falling %0d axi_clk cycles in", offset);
+            enable_irq();
+            locked_start(slot, -1, -1);
+            core_cycles(20);
+            write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, {what, ": ABORT"});
+            axi_cycles(2);
+            if (irq !== 1'b1)
+                fail($sformatf("%s: irq low after the ABORT", what));
+            axi_drive_point();
+            accept_ns = now_ns() + 7.75 * core_period_ns;
+            fork
+                begin
+                    axi_cycles(2);
+                    axi_write(CTRL_ADDRESS, START, 4'hf, outcome);
+                end
+                begin
+                    axi_cycles(offset);
+                    axi_reset(AXI_RESET_CYCLES);
+                end
+            join
+            axi_cycles(AXI_RELEASE_CYCLES);
+            irq_enabled = 1'b0;
+            accepted = last_accept_ns < axi_reset_rise_ns;
+            held = outcome == DROPPED && bvalid_rise_ns > accept_ns;
+            if (irq !== 1'b0)
+                fail($sformatf("%s: irq high after the axi reset", what));
+            read_expect(IRQ_ENABLE_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, {what, ": IRQ_ENABLE"});
+            read_register(STATUS_ADDRESS, status, what);
+            read_register(IRQ_STATUS_ADDRESS, value, what);
+            taken = status[BUSY];
+            if (taken && (status[5:2] != 0 || value != 0))
+                fail($sformatf("%s: STATUS 0x%08h and IRQ_STATUS 0x%08h, the START taken, expected busy alone and 0", what,
+                               status, value));
+            if (!taken && (status[5:0] != 6'(1 << ABORTED) || value != 1))
+                fail($sformatf("%s: STATUS 0x%08h and IRQ_STATUS 0x%08h, the START not taken, expected aborted alone and 1",
+                               what, status, value));
+            for (int late = 0; late < 2; late++) begin
+                asserted_ns = axi_reset_fall_ns + (3.75 + 2.0 * real'(late)) * core_period_ns;
+                if (same_edge(asserted_ns, accept_ns))
+                    matched[late] = accepted && outcome == DROPPED && !taken && !held;
+                else
+                    matched[late] = accepted && (outcome == OKAY || outcome == DROPPED) && taken
+                                    && (!held || same_edge(bvalid_fall_ns, asserted_ns + 2.0 * core_period_ns));
+                explained[late] &= matched[late];
+            end
+            seen = taken ? "taken" : "not taken";
+            seen = {accepted ? "accepted, " : "not accepted, ", outcome_name(outcome), ", the START ", seen};
+            if (!matched[0] && !matched[1])
+                fail($sformatf("%s: %s", what, seen));
+            if (verbose)
+                $display("%s: %s", what, seen);
+            enable_irq();
+            axi_cycles(2);
+            if (irq !== !taken)
+                fail($sformatf("%s: irq %b after IRQ_ENABLE was written (%s)", what, irq, seen));
+            if (taken) begin
+                starts_since_reset++;
+                write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, {what, ": ABORT of the new acquisition"});
+            end
+            write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
+        end
+        if (!explained[0] && !explained[1])
+            fail("START with an axi reset: no single assertion edge of the reset explains every round");
+        for (int lane = 0; lane < 4; lane++)
+            lane_strobe_enable[lane] = 1'b1;
+    endtask
+
     // A read waits at the port through both resets; it must be accepted once both domains have
     // left reset.
     task automatic both_resets_with_access(input int phase);
@@ -3475,12 +3901,19 @@
                      rumilly_rtl_checks::abort_states[9:0], rumilly_rtl_checks::abort_met_timeout,
                      rumilly_rtl_checks::abort_met_misaligned, rumilly_rtl_checks::abort_met_capture_done,
                      rumilly_rtl_checks::abort_met_drain_end, rumilly_rtl_checks::abort_met_posting);
+        if (rumilly_rtl_checks::bound > 0)
+            $display("RTL checks: START taken with IRQ_STATUS set %0d times, and in the cycle of an end %0d times",
+                     rumilly_rtl_checks::start_met_set, rumilly_rtl_checks::start_met_end);
         // the errors run aims an ABORT at each of these, and at every state from alignment to drain
         if (rumilly_rtl_checks::bound > 0 && test_name == "errors"
                 && (rumilly_rtl_checks::abort_states[8:1] != 8'hff || rumilly_rtl_checks::abort_met_timeout == 0
                     || rumilly_rtl_checks::abort_met_misaligned == 0 || rumilly_rtl_checks::abort_met_capture_done == 0
                     || rumilly_rtl_checks::abort_met_drain_end == 0 || rumilly_rtl_checks::abort_met_posting == 0))
             fail("RTL checks: the errors run missed an ABORT case it aims at");
+        // and START at the cycle of an end: six alignment errors and a record
+        if (rumilly_rtl_checks::bound > 0 && test_name == "errors" && rumilly_rtl_checks::start_met_end < 7)
+            fail($sformatf("RTL checks: the errors run took START in the cycle of an end %0d times, it aims at 7",
+                           rumilly_rtl_checks::start_met_end));
         failures += rumilly_rtl_checks::failures;
 `else
         $display("RTL checks: not compiled in, so this run judges the ports alone");
--- a/tb/rumilly_rtl_checks.sv
+++ b/tb/rumilly_rtl_checks.sv
@@ -17,6 +17,10 @@
     int abort_met_drain_end = 0;
     int abort_met_posting = 0;
 
+    // STARTs that the core took with IRQ_STATUS set, and those that met an end in their cycle
+    int start_met_set = 0;
+    int start_met_end = 0;
+
     function automatic void fail(input string message);
         failures++;
         $display("BENCH FAIL at %t: %s", $realtime, message);
@@ -210,6 +214,37 @@
 
 endmodule
 
+// A START that the core takes clears IRQ_STATUS on the edge that ends its cycle, unless an end in
+// that same cycle sets it.
+module rumilly_start_clear_check (
+    input logic clock,
+    input logic reset,
+    input logic start,
+    input logic acquisition_end,
+    input logic irq_status
+);
+
+    bit taken = 1'b0;
+    bit ended = 1'b0;
+    bit reset_seen = 1'b0;
+
+    initial rumilly_rtl_checks::bound++;
+
+    always @(negedge clock) begin
+        if (taken && !reset_seen && reset === 1'b0 && irq_status !== ended)
+            rumilly_rtl_checks::fail($sformatf("%m: IRQ_STATUS %b after a taken START, with an end %b in its cycle",
+                                               irq_status, ended));
+        reset_seen = (reset !== 1'b0);
+        taken = !reset_seen && start === 1'b1;
+        ended = (acquisition_end === 1'b1);
+        if (taken && irq_status === 1'b1)
+            rumilly_rtl_checks::start_met_set++;
+        if (taken && ended)
+            rumilly_rtl_checks::start_met_end++;
+    end
+
+endmodule
+
 bind rumilly_reset_sync rumilly_reset_sync_check u_reset_sync_check (
     .clock     (clock),
     .reset_n   (reset_n),
@@ -245,3 +280,11 @@
     .status_align_error (status_align_error),
     .status_aborted     (status_aborted)
 );
+
+bind rumilly_axi_regs rumilly_start_clear_check u_start_clear_check (
+    .clock           (core_clock),
+    .reset           (core_reset),
+    .start           (start),
+    .acquisition_end (acquisition_end),
+    .irq_status      (irq_status)
+);
--- a/tests/unit/ctrl/ctrl_tb.sv
+++ b/tests/unit/ctrl/ctrl_tb.sv
@@ -502,8 +502,13 @@
         if (data[31:16] != 16'd2)
             fail("sequence 2 expected");
 
-        // START refused while busy
+        // START clears the second record's interrupt, then is refused while busy
+        if (!irq)
+            fail("no irq after the second record");
         expect_write(12'h004, 32'd1, 2'b00);
+        expect_read(12'h00C, 32'd0, 2'b00);
+        if (irq)
+            fail("irq high after START");
         expect_write(12'h004, 32'd1, 2'b10);
         read_register(12'h008, status);
         if (status[6] != 1'b0 || status[0] != 1'b1)
@@ -591,7 +596,7 @@
     // register map errors
     task automatic test_map();
         logic [31:0] data;
-        expect_read(12'h000, 32'h50540202, 2'b00);
+        expect_read(12'h000, 32'h50540302, 2'b00);
         expect_read(12'h004, 32'd0, 2'b00);
         expect_read(12'h020, 32'd0, 2'b10);
         expect_read(12'h3FC, 32'd0, 2'b10);
@@ -663,7 +668,7 @@
         wait_core(16);
         axi_aresetn = 1'b1;
         wait_core(12);
-        expect_read(12'h000, 32'h50540202, 2'b00);
+        expect_read(12'h000, 32'h50540302, 2'b00);
         expect_read(12'h010, 32'd0, 2'b00);
 
         // core reset while a peak read waits: SLVERR
