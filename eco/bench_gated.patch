--- a/tb/rumilly_rtl_checks.sv	2026-12-25 05:30:32.225892197 +0000
+++ b/tb/rumilly_rtl_checks.sv	2026-12-25 05:30:32.228382708 +0000
@@ -21,11 +21,53 @@
     int start_met_set = 0;
     int start_met_end = 0;
 
+    // clock gates against the write conditions of revision 0x03
+    string  design_scope;
+    bit     ruled_gates[string];
+    int     faults_of_gate[string];
+    longint gate_edges = 0;
+    longint gate_faults = 0;
+
     function automatic void fail(input string message);
         failures++;
         $display("BENCH FAIL at %t: %s", $realtime, message);
     endfunction
 
+    function automatic string parent_scope(input string path);
+        for (int i = path.len() - 1; i > 0; i--) begin
+            if (path[i] == ".")
+                return path.substr(0, i - 1);
+        end
+        return path;
+    endfunction
+
+    function automatic string rule_gate(input string scope, input string gate);
+        ruled_gates[{scope, ".", gate}] = 1'b1;
+        return {scope, ".", gate};
+    endfunction
+
+    // True where a gate's enable at a rising edge of its clock disagrees with the write condition.
+    // Scan shift opens every gate, so it is not judged.
+    function automatic bit gate_fault(input logic test_enable, input logic enable, input logic written);
+        if (test_enable !== 1'b0 || $isunknown({enable, written}))
+            return 1'b0;
+        gate_edges++;
+        return enable != written;
+    endfunction
+
+    // A wrong enable is usually wrong in every cycle, so only the first three faults of a gate are
+    // printed and the rest are counted.
+    function automatic void gate_fail(input string gate, input logic enable);
+        gate_faults++;
+        faults_of_gate[gate]++;
+        if (faults_of_gate[gate] <= 3) begin
+            if (enable)
+                fail($sformatf("%s open while revision 0x03 writes none of its registers", gate));
+            else
+                fail($sformatf("%s closed while revision 0x03 writes its registers", gate));
+        end
+    endfunction
+
 endpackage
 
 // A domain's synchronized reset begins two to three of its clock edges after the reset pin falls
@@ -245,6 +287,459 @@
 
 endmodule
 
+// The clock gate checks below hold every gate's enable, at each rising edge of its clock outside
+// scan shift, to the cycles in which revision 0x03 loads the gate's registers. A gate that opens in
+// a cycle without a write costs power only, so the ports cannot show it.
+
+// Design top, for the gate paths of the duty lines
+module rumilly_design_scope;
+
+    initial rumilly_rtl_checks::design_scope = rumilly_rtl_checks::parent_scope($sformatf("%m"));
+
+    final begin
+        if (rumilly_rtl_checks::ruled_gates.num() == 0 || rumilly_rtl_checks::gate_edges == 0)
+            $display("BENCH FAIL: RTL checks: no clock gate enable was judged");
+        else
+            $display("RTL checks: %0d clock gate enables judged at %0d edges, %0d of those edges broke the write rule",
+                     rumilly_rtl_checks::ruled_gates.num(), rumilly_rtl_checks::gate_edges,
+                     rumilly_rtl_checks::gate_faults);
+    end
+
+endmodule
+
+// Rising edges of a gate's clock, and those at which its enable is high, over the whole run
+module rumilly_gate_duty (
+    input logic clock,
+    input logic enable
+);
+
+    longint cycles = 0;
+    longint open = 0;
+    string  gate;
+
+    initial gate = rumilly_rtl_checks::parent_scope($sformatf("%m"));
+
+    always @(posedge clock) begin
+        cycles++;
+        if (enable === 1'b1)
+            open++;
+    end
+
+    final begin
+        string path;
+        path = gate;
+        if (rumilly_rtl_checks::design_scope != ""
+                && gate.substr(0, rumilly_rtl_checks::design_scope.len()) == {rumilly_rtl_checks::design_scope, "."})
+            path = gate.substr(rumilly_rtl_checks::design_scope.len() + 1, gate.len() - 1);
+        $display("gate duty %s %0d %0d", path, open, cycles);
+        if (!rumilly_rtl_checks::ruled_gates.exists(gate))
+            $display("BENCH FAIL: RTL checks: %s has no enable rule", gate);
+    end
+
+endmodule
+
+module rumilly_control_gate_check (
+    input logic            running_clock,
+    input logic            running_test_enable,
+    input logic            running_enable,
+    input logic            cycles_clock,
+    input logic            cycles_test_enable,
+    input logic            cycles_enable,
+    input logic            reset,
+    input logic [3:0][3:0] running_count,
+    input logic [3:0]      heartbeat_change,
+    input logic            abort,
+    input logic            capturing,
+    input logic            processing,
+    input logic [3:0]      state,
+    input logic            record_visible
+);
+
+    localparam logic [3:0] RECORD = 4'd9;
+    localparam logic [3:0] RUNNING_COUNT = 4'd8;
+
+    string scope;
+    string running_gate;
+    string cycles_gate;
+
+    initial begin
+        rumilly_rtl_checks::bound++;
+        scope = rumilly_rtl_checks::parent_scope($sformatf("%m"));
+        running_gate = rumilly_rtl_checks::rule_gate(scope, "u_running_gate");
+        cycles_gate = rumilly_rtl_checks::rule_gate(scope, "u_cycles_gate");
+    end
+
+    // running counts, one gate for the four lanes
+    always @(posedge running_clock) begin
+        logic written;
+        written = 1'b0;
+        for (int lane = 0; lane < 4; lane++) begin
+            if (reset)
+                written = 1'b1;
+            else if (running_count[lane] < 4'd2)
+                written |= heartbeat_change[lane];
+            else if (running_count[lane] != RUNNING_COUNT)
+                written = 1'b1;
+        end
+        if (rumilly_rtl_checks::gate_fault(running_test_enable, running_enable, written))
+            rumilly_rtl_checks::gate_fail(running_gate, running_enable);
+    end
+
+    // CYCLES is loaded in the reset branch (rumilly_acq_ctrl.sv line 281) and at the record end in
+    // RECORD (line 403), below the ABORT branch of line 291. That branch is never taken in RECORD but
+    // is kept as the code has it.
+    always @(posedge cycles_clock) begin
+        logic written;
+        written = reset || (!(abort && (capturing || processing)) && state == RECORD && record_visible);
+        if (rumilly_rtl_checks::gate_fault(cycles_test_enable, cycles_enable, written))
+            rumilly_rtl_checks::gate_fail(cycles_gate, cycles_enable);
+    end
+
+endmodule
+
+module rumilly_loader_gate_check (
+    input logic       step_clock,
+    input logic       step_test_enable,
+    input logic       step_enable,
+    input logic       reset,
+    input logic       busy,
+    input logic       start,
+    input logic [6:0] step
+);
+
+    string step_gate;
+
+    initial begin
+        rumilly_rtl_checks::bound++;
+        step_gate = rumilly_rtl_checks::rule_gate(rumilly_rtl_checks::parent_scope($sformatf("%m")), "u_step_gate");
+    end
+
+    // step and quadrature, which the reset branch leaves alone
+    always @(posedge step_clock) begin
+        logic written;
+        if (reset)
+            written = 1'b0;
+        else if (!busy)
+            written = start;
+        else
+            written = step != 7'd65;
+        if (rumilly_rtl_checks::gate_fault(step_test_enable, step_enable, written))
+            rumilly_rtl_checks::gate_fail(step_gate, step_enable);
+    end
+
+endmodule
+
+module rumilly_engine_gate_check #(
+    parameter int BUTTERFLIES = 2
+) (
+    input logic       datapath_clock,
+    input logic       datapath_test_enable,
+    input logic       datapath_enable,
+    input logic       first_group_clock,
+    input logic       first_group_test_enable,
+    input logic       first_group_enable,
+    input logic       second_group_clock,
+    input logic       second_group_test_enable,
+    input logic       second_group_enable,
+    input logic       busy,
+    input logic [9:0] step
+);
+
+    localparam int SUB_BITS = (BUTTERFLIES == 1) ? 3 : 2;
+    localparam logic [9:0] AT_GROUP = 10'd2;
+
+    string scope;
+    string datapath_gate;
+    string first_group_gate;
+    string second_group_gate;
+
+    logic [SUB_BITS-1:0] group_sub;
+
+    initial begin
+        rumilly_rtl_checks::bound++;
+        scope = rumilly_rtl_checks::parent_scope($sformatf("%m"));
+        datapath_gate = rumilly_rtl_checks::rule_gate(scope, "u_datapath_gate");
+        first_group_gate = rumilly_rtl_checks::rule_gate(scope, "u_first_group_gate");
+        second_group_gate = rumilly_rtl_checks::rule_gate(scope, "u_second_group_gate");
+    end
+
+    // Most registers on the datapath clock of revision 0x03 load at each of its edges, so that
+    // group is written whenever the gate's own enable of that revision, busy, is high
+    // (rumilly_fft_engine.sv lines 170 to 175).
+    always @(posedge datapath_clock) begin
+        if (rumilly_rtl_checks::gate_fault(datapath_test_enable, datapath_enable, busy))
+            rumilly_rtl_checks::gate_fail(datapath_gate, datapath_enable);
+    end
+
+    // The group registers were on that clock too and load on sub-cycles 0 and 1 of the group's
+    // read data, sub_at(AT_GROUP) (lines 159 to 161 and 278 to 283).
+    assign group_sub = SUB_BITS'(step - AT_GROUP);
+
+    always @(posedge first_group_clock) begin
+        if (rumilly_rtl_checks::gate_fault(first_group_test_enable, first_group_enable, busy && group_sub == SUB_BITS'(0)))
+            rumilly_rtl_checks::gate_fail(first_group_gate, first_group_enable);
+    end
+
+    always @(posedge second_group_clock) begin
+        if (rumilly_rtl_checks::gate_fault(second_group_test_enable, second_group_enable, busy && group_sub == SUB_BITS'(1)))
+            rumilly_rtl_checks::gate_fail(second_group_gate, second_group_enable);
+    end
+
+endmodule
+
+module rumilly_list_gate_check (
+    input logic [7:0] key_clock,
+    input logic [7:0] key_test_enable,
+    input logic [7:0] key_enable,
+    input logic [7:0] value_clock,
+    input logic [7:0] value_test_enable,
+    input logic [7:0] value_enable,
+    input logic       clear,
+    input logic       insert,
+    input logic       pop,
+    input logic [7:0] above
+);
+
+    string scope;
+    string key_gate[8];
+    string value_gate[8];
+
+    initial begin
+        rumilly_rtl_checks::bound++;
+        scope = rumilly_rtl_checks::parent_scope($sformatf("%m"));
+        for (int j = 0; j < 8; j++) begin
+            key_gate[j] = rumilly_rtl_checks::rule_gate(scope, $sformatf("g_entry[%0d].u_key_gate", j));
+            value_gate[j] = rumilly_rtl_checks::rule_gate(scope, $sformatf("g_entry[%0d].u_value_gate", j));
+        end
+    end
+
+    // A pop loads rank j from key_next[j] and value_next[j], which rumilly_peak_list.sv lines 36
+    // and 37 wire to rank 7 itself for j = 7, so a pop writes ranks 0 to 6 only.
+    for (genvar j = 0; j < 8; j++) begin : g_entry
+        always @(posedge key_clock[j]) begin
+            logic written;
+            if (clear)
+                written = 1'b1;
+            else if (pop)
+                written = j != 7;
+            else
+                written = insert && above[j];
+            if (rumilly_rtl_checks::gate_fault(key_test_enable[j], key_enable[j], written))
+                rumilly_rtl_checks::gate_fail(key_gate[j], key_enable[j]);
+        end
+
+        always @(posedge value_clock[j]) begin
+            logic written;
+            if (pop)
+                written = j != 7;
+            else
+                written = insert && above[j];
+            if (rumilly_rtl_checks::gate_fault(value_test_enable[j], value_enable[j], written))
+                rumilly_rtl_checks::gate_fail(value_gate[j], value_enable[j]);
+        end
+    end
+
+endmodule
+
+module rumilly_search_gate_check (
+    input logic merge_clock,
+    input logic merge_test_enable,
+    input logic merge_enable,
+    input logic merge_load
+);
+
+    string merge_gate;
+
+    initial begin
+        rumilly_rtl_checks::bound++;
+        merge_gate = rumilly_rtl_checks::rule_gate(rumilly_rtl_checks::parent_scope($sformatf("%m")), "u_merge_gate");
+    end
+
+    always @(posedge merge_clock) begin
+        if (rumilly_rtl_checks::gate_fault(merge_test_enable, merge_enable, merge_load))
+            rumilly_rtl_checks::gate_fail(merge_gate, merge_enable);
+    end
+
+endmodule
+
+module rumilly_estimator_gate_check (
+    input logic [7:0] window_clock,
+    input logic [7:0] window_test_enable,
+    input logic [7:0] window_enable,
+    input logic       lane_clock,
+    input logic       lane_test_enable,
+    input logic       lane_enable,
+    input logic       sequence_clock,
+    input logic       sequence_test_enable,
+    input logic       sequence_enable,
+    input logic       record_clock,
+    input logic       record_test_enable,
+    input logic       record_enable,
+    input logic       reset,
+    input logic       top_valid_x,
+    input logic [2:0] top_window_x,
+    input logic       top_valid_y,
+    input logic [2:0] top_window_y,
+    input logic       compute,
+    input logic       lane_valid
+);
+
+    string scope;
+    string window_gate[8];
+    string lane_gate;
+    string sequence_gate;
+    string record_gate;
+
+    initial begin
+        rumilly_rtl_checks::bound++;
+        scope = rumilly_rtl_checks::parent_scope($sformatf("%m"));
+        for (int w = 0; w < 8; w++) begin
+            window_gate[w] = rumilly_rtl_checks::rule_gate(scope, $sformatf("g_window[%0d].u_window_gate", w));
+        end
+        lane_gate = rumilly_rtl_checks::rule_gate(scope, "u_lane_gate");
+        sequence_gate = rumilly_rtl_checks::rule_gate(scope, "u_sequence_gate");
+        record_gate = rumilly_rtl_checks::rule_gate(scope, "u_record_gate");
+    end
+
+    for (genvar w = 0; w < 8; w++) begin : g_window
+        always @(posedge window_clock[w]) begin
+            logic written;
+            written = (top_valid_x && top_window_x == 3'(w)) || (top_valid_y && top_window_y == 3'(w));
+            if (rumilly_rtl_checks::gate_fault(window_test_enable[w], window_enable[w], written))
+                rumilly_rtl_checks::gate_fail(window_gate[w], window_enable[w]);
+        end
+    end
+
+    always @(posedge lane_clock) begin
+        if (rumilly_rtl_checks::gate_fault(lane_test_enable, lane_enable, compute))
+            rumilly_rtl_checks::gate_fail(lane_gate, lane_enable);
+    end
+
+    // sequence field record[63:48], the only part with a reset
+    always @(posedge sequence_clock) begin
+        if (rumilly_rtl_checks::gate_fault(sequence_test_enable, sequence_enable, reset || lane_valid))
+            rumilly_rtl_checks::gate_fail(sequence_gate, sequence_enable);
+    end
+
+    always @(posedge record_clock) begin
+        if (rumilly_rtl_checks::gate_fault(record_test_enable, record_enable, lane_valid))
+            rumilly_rtl_checks::gate_fail(record_gate, record_enable);
+    end
+
+endmodule
+
+module rumilly_record_port_gate_check (
+    input logic record_clock,
+    input logic record_test_enable,
+    input logic record_enable,
+    input logic post
+);
+
+    string record_gate;
+
+    initial begin
+        rumilly_rtl_checks::bound++;
+        record_gate = rumilly_rtl_checks::rule_gate(rumilly_rtl_checks::parent_scope($sformatf("%m")), "u_record_gate");
+    end
+
+    always @(posedge record_clock) begin
+        if (rumilly_rtl_checks::gate_fault(record_test_enable, record_enable, post))
+            rumilly_rtl_checks::gate_fail(record_gate, record_enable);
+    end
+
+endmodule
+
+module rumilly_registers_gate_check (
+    input logic       response_clock,
+    input logic       response_test_enable,
+    input logic       response_enable,
+    input logic       last_record_clock,
+    input logic       last_record_test_enable,
+    input logic       last_record_enable,
+    input logic       core_reset,
+    input logic [2:0] serve,
+    input logic       take,
+    input logic       pilot_space,
+    input logic       peak_space,
+    input logic       busy,
+    input logic       record_post
+);
+
+    localparam logic [2:0] SERVE_IDLE = 3'd0;
+    localparam logic [2:0] PILOT_READ = 3'd1;
+    localparam logic [2:0] PEAK_READ = 3'd4;
+
+    string scope;
+    string response_gate;
+    string last_record_gate;
+
+    initial begin
+        rumilly_rtl_checks::bound++;
+        scope = rumilly_rtl_checks::parent_scope($sformatf("%m"));
+        response_gate = rumilly_rtl_checks::rule_gate(scope, "u_response_gate");
+        last_record_gate = rumilly_rtl_checks::rule_gate(scope, "u_last_record_gate");
+    end
+
+    // The response word is loaded in three arms of the serve case (rumilly_axi_regs.sv lines 182
+    // to 220): a register request taken in SERVE_IDLE (zero), PILOT_READ and PEAK_READ. The reset
+    // branch and a pilot write leave it alone.
+    always @(posedge response_clock) begin
+        logic written;
+        if (core_reset)
+            written = 1'b0;
+        else if (serve == SERVE_IDLE)
+            written = take && !(pilot_space && !busy) && !peak_space;
+        else
+            written = serve == PILOT_READ || serve == PEAK_READ;
+        if (rumilly_rtl_checks::gate_fault(response_test_enable, response_enable, written))
+            rumilly_rtl_checks::gate_fail(response_gate, response_enable);
+    end
+
+    always @(posedge last_record_clock) begin
+        if (rumilly_rtl_checks::gate_fault(last_record_test_enable, last_record_enable, core_reset || record_post))
+            rumilly_rtl_checks::gate_fail(last_record_gate, last_record_enable);
+    end
+
+endmodule
+
+// on axi_clk
+module rumilly_slave_gate_check (
+    input logic       transfer_clock,
+    input logic       transfer_test_enable,
+    input logic       transfer_enable,
+    input logic       read_data_clock,
+    input logic       read_data_test_enable,
+    input logic       read_data_enable,
+    input logic [1:0] state,
+    input logic       finish
+);
+
+    localparam logic [1:0] IDLE = 2'd0;
+
+    string scope;
+    string transfer_gate;
+    string read_data_gate;
+
+    initial begin
+        rumilly_rtl_checks::bound++;
+        scope = rumilly_rtl_checks::parent_scope($sformatf("%m"));
+        transfer_gate = rumilly_rtl_checks::rule_gate(scope, "u_transfer_gate");
+        read_data_gate = rumilly_rtl_checks::rule_gate(scope, "u_read_data_gate");
+    end
+
+    // transfer fields, in every cycle in IDLE with or without the slave's reset
+    always @(posedge transfer_clock) begin
+        if (rumilly_rtl_checks::gate_fault(transfer_test_enable, transfer_enable, state == IDLE))
+            rumilly_rtl_checks::gate_fail(transfer_gate, transfer_enable);
+    end
+
+    always @(posedge read_data_clock) begin
+        if (rumilly_rtl_checks::gate_fault(read_data_test_enable, read_data_enable, finish))
+            rumilly_rtl_checks::gate_fail(read_data_gate, read_data_enable);
+    end
+
+endmodule
+
 bind rumilly_reset_sync rumilly_reset_sync_check u_reset_sync_check (
     .clock     (clock),
     .reset_n   (reset_n),
@@ -288,3 +783,136 @@
     .acquisition_end (acquisition_end),
     .irq_status      (irq_status)
 );
+
+bind rumilly_pta rumilly_design_scope u_design_scope ();
+
+bind rumilly_clock_gate rumilly_gate_duty u_gate_duty (
+    .clock  (clock),
+    .enable (enable)
+);
+
+// clock gate pins of a generate loop of eight, highest index first
+`define RUMILLY_GATE_PINS(block, gate, pin) \
+    {block[7].gate.pin, block[6].gate.pin, block[5].gate.pin, block[4].gate.pin, \
+     block[3].gate.pin, block[2].gate.pin, block[1].gate.pin, block[0].gate.pin}
+
+bind rumilly_acq_ctrl rumilly_control_gate_check u_gate_check (
+    .running_clock       (u_running_gate.clock),
+    .running_test_enable (u_running_gate.test_enable),
+    .running_enable      (u_running_gate.enable),
+    .cycles_clock        (u_cycles_gate.clock),
+    .cycles_test_enable  (u_cycles_gate.test_enable),
+    .cycles_enable       (u_cycles_gate.enable),
+    .reset               (reset),
+    .running_count       (running_count),
+    .heartbeat_change    (heartbeat_change),
+    .abort               (abort),
+    .capturing           (capturing),
+    .processing          (processing),
+    .state               (state),
+    .record_visible      (record_visible)
+);
+
+bind rumilly_fft_loader rumilly_loader_gate_check u_gate_check (
+    .step_clock       (u_step_gate.clock),
+    .step_test_enable (u_step_gate.test_enable),
+    .step_enable      (u_step_gate.enable),
+    .reset            (reset),
+    .busy             (busy),
+    .start            (start),
+    .step             (step)
+);
+
+bind rumilly_fft_engine rumilly_engine_gate_check #(
+    .BUTTERFLIES (BUTTERFLIES)
+) u_gate_check (
+    .datapath_clock           (u_datapath_gate.clock),
+    .datapath_test_enable     (u_datapath_gate.test_enable),
+    .datapath_enable          (u_datapath_gate.enable),
+    .first_group_clock        (u_first_group_gate.clock),
+    .first_group_test_enable  (u_first_group_gate.test_enable),
+    .first_group_enable       (u_first_group_gate.enable),
+    .second_group_clock       (u_second_group_gate.clock),
+    .second_group_test_enable (u_second_group_gate.test_enable),
+    .second_group_enable      (u_second_group_gate.enable),
+    .busy                     (busy),
+    .step                     (10'(step))
+);
+
+bind rumilly_peak_list rumilly_list_gate_check u_gate_check (
+    .key_clock         (`RUMILLY_GATE_PINS(g_entry, u_key_gate, clock)),
+    .key_test_enable   (`RUMILLY_GATE_PINS(g_entry, u_key_gate, test_enable)),
+    .key_enable        (`RUMILLY_GATE_PINS(g_entry, u_key_gate, enable)),
+    .value_clock       (`RUMILLY_GATE_PINS(g_entry, u_value_gate, clock)),
+    .value_test_enable (`RUMILLY_GATE_PINS(g_entry, u_value_gate, test_enable)),
+    .value_enable      (`RUMILLY_GATE_PINS(g_entry, u_value_gate, enable)),
+    .clear             (clear),
+    .insert            (insert),
+    .pop               (pop),
+    .above             (above)
+);
+
+bind rumilly_peak_search rumilly_search_gate_check u_gate_check (
+    .merge_clock       (u_merge_gate.clock),
+    .merge_test_enable (u_merge_gate.test_enable),
+    .merge_enable      (u_merge_gate.enable),
+    .merge_load        (merge_load)
+);
+
+bind rumilly_estimator rumilly_estimator_gate_check u_gate_check (
+    .window_clock         (`RUMILLY_GATE_PINS(g_window, u_window_gate, clock)),
+    .window_test_enable   (`RUMILLY_GATE_PINS(g_window, u_window_gate, test_enable)),
+    .window_enable        (`RUMILLY_GATE_PINS(g_window, u_window_gate, enable)),
+    .lane_clock           (u_lane_gate.clock),
+    .lane_test_enable     (u_lane_gate.test_enable),
+    .lane_enable          (u_lane_gate.enable),
+    .sequence_clock       (u_sequence_gate.clock),
+    .sequence_test_enable (u_sequence_gate.test_enable),
+    .sequence_enable      (u_sequence_gate.enable),
+    .record_clock         (u_record_gate.clock),
+    .record_test_enable   (u_record_gate.test_enable),
+    .record_enable        (u_record_gate.enable),
+    .reset                (reset),
+    .top_valid_x          (top_valid_x),
+    .top_window_x         (top_window_x),
+    .top_valid_y          (top_valid_y),
+    .top_window_y         (top_window_y),
+    .compute              (compute),
+    .lane_valid           (lane_valid)
+);
+
+bind rumilly_record_port rumilly_record_port_gate_check u_gate_check (
+    .record_clock       (u_record_gate.clock),
+    .record_test_enable (u_record_gate.test_enable),
+    .record_enable      (u_record_gate.enable),
+    .post               (post)
+);
+
+bind rumilly_axi_regs rumilly_registers_gate_check u_gate_check (
+    .response_clock          (u_response_gate.clock),
+    .response_test_enable    (u_response_gate.test_enable),
+    .response_enable         (u_response_gate.enable),
+    .last_record_clock       (u_last_record_gate.clock),
+    .last_record_test_enable (u_last_record_gate.test_enable),
+    .last_record_enable      (u_last_record_gate.enable),
+    .core_reset              (core_reset),
+    .serve                   (serve),
+    .take                    (take),
+    .pilot_space             (pilot_space),
+    .peak_space              (peak_space),
+    .busy                    (busy),
+    .record_post             (record_post)
+);
+
+bind rumilly_axi_slave rumilly_slave_gate_check u_gate_check (
+    .transfer_clock        (u_transfer_gate.clock),
+    .transfer_test_enable  (u_transfer_gate.test_enable),
+    .transfer_enable       (u_transfer_gate.enable),
+    .read_data_clock       (u_read_data_gate.clock),
+    .read_data_test_enable (u_read_data_gate.test_enable),
+    .read_data_enable      (u_read_data_gate.enable),
+    .state                 (state),
+    .finish                (finish)
+);
+
+`undef RUMILLY_GATE_PINS
