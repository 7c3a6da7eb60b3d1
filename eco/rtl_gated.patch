diff -ruN a/rtl/rumilly_acq_ctrl.sv b/rtl/rumilly_acq_ctrl.sv
--- a/rtl/rumilly_acq_ctrl.sv	2026-12-25 04:16:17.054484234 +0000
+++ b/rtl/rumilly_acq_ctrl.sv	2026-12-25 04:17:28.460756761 +0000
@@ -6,6 +6,7 @@
 module rumilly_acq_ctrl (
     input  logic        clock,
     input  logic        reset,
+    input  logic        test_enable,
 
     // commands
     input  logic        start,
@@ -96,6 +97,9 @@
     logic [3:0]       heartbeat_change;
     logic [3:0]       start_event;
     logic [3:0][3:0]  running_count;
+    logic [3:0]       running_step;
+    logic             running_write;
+    logic             running_clock;
     logic [3:0][3:0]  live_count;
     logic [3:0]       live;
     logic             accept;
@@ -119,6 +123,8 @@
     logic             capturing;
     logic             processing;
     logic [15:0]      cycle_count;
+    logic             cycles_write;
+    logic             cycles_clock;
 
     // lane crossings
     for (genvar lane = 0; lane < 4; lane++) begin : g_lane
@@ -165,19 +171,29 @@
     // Running seven cycles after the second heartbeat change. A lane clock that returns after a
     // core reset can flip both toggles on the edges before its own reset takes hold, and its old
     // heartbeat value shows as one more change after our reset, so a stale strobe flip can reach us
-    // up to five cycles after a second change.
+    // up to five cycles after a second change. The counts rest once every lane runs, so they share
+    // a clock gate.
     for (genvar lane = 0; lane < 4; lane++) begin : g_running
-        always_ff @(posedge clock) begin
+        assign running_step[lane] = (running_count[lane] < 4'd2) ? heartbeat_change[lane] : running_count[lane] != RUNNING_COUNT;
+        assign running[lane] = running_count[lane] == RUNNING_COUNT;
+    end
+
+    assign running_write = reset || |running_step;
+
+    rumilly_clock_gate u_running_gate (
+        .clock       (clock),
+        .enable      (running_write),
+        .test_enable (test_enable),
+        .gated_clock (running_clock)
+    );
+
+    always_ff @(posedge running_clock) begin
+        for (int lane = 0; lane < 4; lane++) begin
             if (reset)
                 running_count[lane] <= 4'd0;
-            else if (running_count[lane] < 4'd2) begin
-                if (heartbeat_change[lane])
-                    running_count[lane] <= running_count[lane] + 4'd1;
-            end else if (running_count[lane] != RUNNING_COUNT)
+            else if (running_step[lane])
                 running_count[lane] <= running_count[lane] + 4'd1;
         end
-
-        assign running[lane] = running_count[lane] == RUNNING_COUNT;
     end
 
     // live strobe events
@@ -278,7 +294,6 @@
             status_aborted <= 1'b0;
             page <= 1'b0;
             next_page <= 1'b0;
-            cycles <= 16'd0;
         end else begin
             loader_start <= 1'b0;
             pass_start <= 1'b0;
@@ -400,7 +415,6 @@
                             state <= IDLE;
                             status_done <= 1'b1;
                             acquisition_end <= 1'b1;
-                            cycles <= cycle_count;
                         end
                     end
                 endcase
@@ -408,6 +422,24 @@
         end
     end
 
+    // Cycles of the acquisition, taken as the record leaves. An ABORT is not taken in RECORD, so
+    // it needs no term here.
+    assign cycles_write = reset || (state == RECORD && record_visible);
+
+    rumilly_clock_gate u_cycles_gate (
+        .clock       (clock),
+        .enable      (cycles_write),
+        .test_enable (test_enable),
+        .gated_clock (cycles_clock)
+    );
+
+    always_ff @(posedge cycles_clock) begin
+        if (reset)
+            cycles <= 16'd0;
+        else
+            cycles <= cycle_count;
+    end
+
     // capture done to record posted, saturating
     always_ff @(posedge clock) begin
         if (state == CAPTURE)
diff -ruN a/rtl/rumilly_axi_regs.sv b/rtl/rumilly_axi_regs.sv
--- a/rtl/rumilly_axi_regs.sv	2026-12-25 04:16:17.053750340 +0000
+++ b/rtl/rumilly_axi_regs.sv	2026-12-25 04:17:05.480421569 +0000
@@ -8,6 +8,7 @@
     input  logic        core_reset,
     input  logic        axi_clock,
     input  logic        axi_reset,
+    input  logic        test_enable,
 
     // AXI4-Lite
     input  logic        s_axi_awvalid,
@@ -80,6 +81,8 @@
     logic        response_toggle;
     logic        response_error;
     logic [31:0] response_data;
+    logic        response_write;
+    logic        response_clock;
     logic        take;
     logic        pilot_space;
     logic        peak_space;
@@ -90,6 +93,8 @@
     logic        irq_clear;
     logic        irq_status;
     logic [63:0] last_record;
+    logic        last_record_write;
+    logic        last_record_clock;
     logic [11:0] status;
     logic [31:0] pilot_half;
     logic [31:0] pilot_merged;
@@ -102,6 +107,7 @@
         .clock             (axi_clock),
         .reset             (axi_reset),
         .core_reset        (core_reset),
+        .test_enable       (test_enable),
         .s_axi_awvalid     (s_axi_awvalid),
         .s_axi_awready     (s_axi_awready),
         .s_axi_awaddr      (s_axi_awaddr),
@@ -189,7 +195,6 @@
                         else begin
                             response_toggle <= ~response_toggle;
                             response_error <= pilot_space || (ctrl_write && start_refused);
-                            response_data <= 32'd0;
                         end
                     end
                 end
@@ -198,7 +203,6 @@
                     serve <= SERVE_IDLE;
                     response_toggle <= ~response_toggle;
                     response_error <= 1'b0;
-                    response_data <= pilot_half;
                 end
 
                 PILOT_WRITE: begin
@@ -216,12 +220,30 @@
                     serve <= SERVE_IDLE;
                     response_toggle <= ~response_toggle;
                     response_error <= 1'b0;
-                    response_data <= request_address[2] ? peak_read_data[63:32] : peak_read_data[31:0];
                 end
             endcase
         end
     end
 
+    // Response word: zero for a register request, else the store word read. A pilot write leaves
+    // it as it is.
+    assign response_write = !core_reset && (serve == PILOT_READ || serve == PEAK_READ || (take && !(pilot_space && !busy) && !peak_space));
+
+    rumilly_clock_gate u_response_gate (
+        .clock       (core_clock),
+        .enable      (response_write),
+        .test_enable (test_enable),
+        .gated_clock (response_clock)
+    );
+
+    always_ff @(posedge response_clock) begin
+        case (serve)
+            PILOT_READ: response_data <= pilot_half;
+            PEAK_READ: response_data <= request_address[2] ? peak_read_data[63:32] : peak_read_data[31:0];
+            default: response_data <= 32'd0;
+        endcase
+    end
+
     // IRQ_STATUS, an end wins over a clear and over START
     always_ff @(posedge core_clock) begin
         if (core_reset)
@@ -231,10 +253,19 @@
     end
 
     // last record posted
-    always_ff @(posedge core_clock) begin
+    assign last_record_write = core_reset || record_post;
+
+    rumilly_clock_gate u_last_record_gate (
+        .clock       (core_clock),
+        .enable      (last_record_write),
+        .test_enable (test_enable),
+        .gated_clock (last_record_clock)
+    );
+
+    always_ff @(posedge last_record_clock) begin
         if (core_reset)
             last_record <= 64'd0;
-        else if (record_post)
+        else
             last_record <= record;
     end
 
diff -ruN a/rtl/rumilly_axi_slave.sv b/rtl/rumilly_axi_slave.sv
--- a/rtl/rumilly_axi_slave.sv	2026-12-25 04:16:17.053685018 +0000
+++ b/rtl/rumilly_axi_slave.sv	2026-12-25 04:17:12.369631957 +0000
@@ -7,6 +7,7 @@
     input  logic        clock,
     input  logic        reset,
     input  logic        core_reset,
+    input  logic        test_enable,
 
     // AXI4-Lite
     input  logic        s_axi_awvalid,
@@ -74,6 +75,10 @@
     logic        finish_error;
     logic [31:0] finish_data;
     logic [1:0]  response_code;
+    logic        transfer_write;
+    logic        transfer_clock;
+    logic        read_data_write;
+    logic        read_data_clock;
 
     // address decode
     assign register_space = request_address[11:5] == 7'd0;
@@ -198,16 +203,35 @@
 
     // Transfer fields, held until the next transfer. IRQ_STATUS as it stands at the accept lets
     // the core keep an end that comes while the clear is on its way.
-    always_ff @(posedge clock) begin
-        if (state == IDLE) begin
-            request_write <= s_axi_awvalid && s_axi_wvalid;
-            request_address <= (s_axi_awvalid && s_axi_wvalid) ? s_axi_awaddr : s_axi_araddr;
-            request_data <= s_axi_wdata;
-            request_strobe <= s_axi_wstrb;
-            request_clearable <= irq_status;
-        end
-        if (finish)
-            s_axi_rdata <= finish_error ? 32'd0 : finish_data;
+    assign transfer_write = state == IDLE;
+
+    rumilly_clock_gate u_transfer_gate (
+        .clock       (clock),
+        .enable      (transfer_write),
+        .test_enable (test_enable),
+        .gated_clock (transfer_clock)
+    );
+
+    always_ff @(posedge transfer_clock) begin
+        request_write <= s_axi_awvalid && s_axi_wvalid;
+        request_address <= (s_axi_awvalid && s_axi_wvalid) ? s_axi_awaddr : s_axi_araddr;
+        request_data <= s_axi_wdata;
+        request_strobe <= s_axi_wstrb;
+        request_clearable <= irq_status;
+    end
+
+    // read data
+    assign read_data_write = finish;
+
+    rumilly_clock_gate u_read_data_gate (
+        .clock       (clock),
+        .enable      (read_data_write),
+        .test_enable (test_enable),
+        .gated_clock (read_data_clock)
+    );
+
+    always_ff @(posedge read_data_clock) begin
+        s_axi_rdata <= finish_error ? 32'd0 : finish_data;
     end
 
     // The core compares this toggle with its own copy to find the first core cycle of each
diff -ruN a/rtl/rumilly_estimator.sv b/rtl/rumilly_estimator.sv
--- a/rtl/rumilly_estimator.sv	2026-12-25 04:16:17.053923153 +0000
+++ b/rtl/rumilly_estimator.sv	2026-12-25 04:16:56.080623057 +0000
@@ -5,6 +5,7 @@
 module rumilly_estimator (
     input  logic        clock,
     input  logic        reset,
+    input  logic        test_enable,
     input  logic        clear,
     input  logic        top_valid_x,
     input  logic [2:0]  top_window_x,
@@ -25,11 +26,15 @@
     logic [7:0][8:0]       window_lag;
     logic [7:0][31:0]      window_magnitude;
     logic [7:0][7:0]       window_level;
+    logic [7:0]            window_write;
+    logic [7:0]            window_clock;
 
     logic                  lane_valid;
     logic [LANES-1:0][8:0] lane_lag;
     logic [LANES-1:0][7:0] lane_level;
     logic [LANES-1:0]      lane_agree;
+    logic                  lane_write;
+    logic                  lane_clock;
 
     logic [8:0]            xy_skew;
     logic [8:0]            iq_skew_x;
@@ -37,6 +42,10 @@
     logic [7:0]            level_x;
     logic [7:0]            level_y;
     logic [7:0]            level;
+    logic                  sequence_write;
+    logic                  sequence_clock;
+    logic                  record_write;
+    logic                  record_clock;
 
     // leading one in [7:3], the three bits below it in [2:0]
     function automatic logic [7:0] level_code(input logic [31:0] magnitude);
@@ -49,13 +58,22 @@
         end
     endfunction
 
-    // rank-0 entries, X port first
-    always_ff @(posedge clock) begin
-        for (int w = 0; w < 8; w++) begin
+    // rank-0 entries, X port first, a clock gate for each window
+    for (genvar w = 0; w < 8; w++) begin : g_window
+        assign window_write[w] = (top_valid_x && top_window_x == 3'(w)) || (top_valid_y && top_window_y == 3'(w));
+
+        rumilly_clock_gate u_window_gate (
+            .clock       (clock),
+            .enable      (window_write[w]),
+            .test_enable (test_enable),
+            .gated_clock (window_clock[w])
+        );
+
+        always_ff @(posedge window_clock[w]) begin
             if (top_valid_x && top_window_x == 3'(w)) begin
                 window_lag[w] <= top_lag_x;
                 window_magnitude[w] <= top_magnitude_x;
-            end else if (top_valid_y && top_window_y == 3'(w)) begin
+            end else begin
                 window_lag[w] <= top_lag_y;
                 window_magnitude[w] <= top_magnitude_y;
             end
@@ -75,18 +93,25 @@
             lane_valid <= compute;
     end
 
-    always_ff @(posedge clock) begin
-        if (compute) begin
-            for (int l = 0; l < LANES; l++) begin
-                if (window_magnitude[2*l-l%2+2] > window_magnitude[2*l-l%2]) begin
-                    lane_lag[l] <= window_lag[2*l-l%2+2];
-                    lane_level[l] <= window_level[2*l-l%2+2];
-                end else begin
-                    lane_lag[l] <= window_lag[2*l-l%2];
-                    lane_level[l] <= window_level[2*l-l%2];
-                end
-                lane_agree[l] <= window_lag[2*l-l%2+2] == window_lag[2*l-l%2];
+    assign lane_write = compute;
+
+    rumilly_clock_gate u_lane_gate (
+        .clock       (clock),
+        .enable      (lane_write),
+        .test_enable (test_enable),
+        .gated_clock (lane_clock)
+    );
+
+    always_ff @(posedge lane_clock) begin
+        for (int l = 0; l < LANES; l++) begin
+            if (window_magnitude[2*l-l%2+2] > window_magnitude[2*l-l%2]) begin
+                lane_lag[l] <= window_lag[2*l-l%2+2];
+                lane_level[l] <= window_level[2*l-l%2+2];
+            end else begin
+                lane_lag[l] <= window_lag[2*l-l%2];
+                lane_level[l] <= window_level[2*l-l%2];
             end
+            lane_agree[l] <= window_lag[2*l-l%2+2] == window_lag[2*l-l%2];
         end
     end
 
@@ -99,21 +124,41 @@
     assign level_y = lane_level[3] < lane_level[2] ? lane_level[3] : lane_level[2];
     assign level = level_y < level_x ? level_y : level_x;
 
-    // The sequence field is the count of records since reset, so it alone is reset.
     always_ff @(posedge clock) begin
-        if (reset) begin
+        if (reset)
             record_valid <= 1'b0;
-            record[63:48] <= 16'd0;
-        end else begin
+        else
             record_valid <= lane_valid;
-            if (lane_valid)
-                record[63:48] <= record[63:48] + 16'd1;
-        end
     end
 
-    always_ff @(posedge clock) begin
-        if (lane_valid)
-            record[47:0] <= {level, lane_agree, iq_skew_y, iq_skew_x, xy_skew, lane_lag[0]};
+    // The sequence field is the count of records since reset, so it alone is reset.
+    assign sequence_write = reset || lane_valid;
+
+    rumilly_clock_gate u_sequence_gate (
+        .clock       (clock),
+        .enable      (sequence_write),
+        .test_enable (test_enable),
+        .gated_clock (sequence_clock)
+    );
+
+    always_ff @(posedge sequence_clock) begin
+        if (reset)
+            record[63:48] <= 16'd0;
+        else
+            record[63:48] <= record[63:48] + 16'd1;
+    end
+
+    assign record_write = lane_valid;
+
+    rumilly_clock_gate u_record_gate (
+        .clock       (clock),
+        .enable      (record_write),
+        .test_enable (test_enable),
+        .gated_clock (record_clock)
+    );
+
+    always_ff @(posedge record_clock) begin
+        record[47:0] <= {level, lane_agree, iq_skew_y, iq_skew_x, xy_skew, lane_lag[0]};
     end
 
 endmodule
diff -ruN a/rtl/rumilly_fft_engine.sv b/rtl/rumilly_fft_engine.sv
--- a/rtl/rumilly_fft_engine.sv	2026-12-25 04:16:17.053959441 +0000
+++ b/rtl/rumilly_fft_engine.sv	2026-12-25 04:17:41.056278192 +0000
@@ -271,15 +271,38 @@
 
     assign read_data = read_bank ? bank1_read_data : bank0_read_data;
 
-    // group registers
+    // Group registers. Each is loaded in one of every SUBS cycles, so each has a gate of its own on
+    // the root clock, opened by busy and the sub-cycle.
     logic [7:0][31:0] first_group;
     logic [7:0][31:0] second_group;
+    logic             first_group_write;
+    logic             first_group_clock;
+    logic             second_group_write;
+    logic             second_group_clock;
 
-    always_ff @(posedge datapath_clock) begin
-        if (sub_at(AT_GROUP) == '0)
-            first_group <= read_data;
-        if (sub_at(AT_GROUP) == SUB_BITS'(1))
-            second_group <= read_data;
+    assign first_group_write = busy && sub_at(AT_GROUP) == '0;
+    assign second_group_write = busy && sub_at(AT_GROUP) == SUB_BITS'(1);
+
+    rumilly_clock_gate u_first_group_gate (
+        .clock       (clock),
+        .enable      (first_group_write),
+        .test_enable (test_enable),
+        .gated_clock (first_group_clock)
+    );
+
+    rumilly_clock_gate u_second_group_gate (
+        .clock       (clock),
+        .enable      (second_group_write),
+        .test_enable (test_enable),
+        .gated_clock (second_group_clock)
+    );
+
+    always_ff @(posedge first_group_clock) begin
+        first_group <= read_data;
+    end
+
+    always_ff @(posedge second_group_clock) begin
+        second_group <= read_data;
     end
 
     // twiddle and pilot requests
diff -ruN a/rtl/rumilly_fft_loader.sv b/rtl/rumilly_fft_loader.sv
--- a/rtl/rumilly_fft_loader.sv	2026-12-25 04:16:17.054002362 +0000
+++ b/rtl/rumilly_fft_loader.sv	2026-12-25 04:17:21.765456291 +0000
@@ -4,6 +4,7 @@
 module rumilly_fft_loader (
     input  logic         clock,
     input  logic         reset,
+    input  logic         test_enable,
 
     input  logic         start,
     input  logic [1:0]   window,
@@ -24,6 +25,8 @@
     logic       busy;
     logic [6:0] step;
     logic       quadrature;
+    logic       step_write;
+    logic       step_clock;
 
     always_ff @(posedge clock) begin
         if (reset) begin
@@ -31,17 +34,29 @@
             done <= 1'b0;
         end else begin
             done <= busy && step == 7'd65;
-            if (!busy) begin
-                if (start) begin
-                    busy <= 1'b1;
-                    step <= '0;
-                    quadrature <= window[0];
-                end
-            end else if (step == 7'd65) begin
+            if (!busy && start)
+                busy <= 1'b1;
+            else if (busy && step == 7'd65)
                 busy <= 1'b0;
-            end else begin
-                step <= step + 7'd1;
-            end
+        end
+    end
+
+    // step and window kind
+    assign step_write = !reset && (busy ? step != 7'd65 : start);
+
+    rumilly_clock_gate u_step_gate (
+        .clock       (clock),
+        .enable      (step_write),
+        .test_enable (test_enable),
+        .gated_clock (step_clock)
+    );
+
+    always_ff @(posedge step_clock) begin
+        if (busy)
+            step <= step + 7'd1;
+        else begin
+            step <= '0;
+            quadrature <= window[0];
         end
     end
 
diff -ruN a/rtl/rumilly_peak_list.sv b/rtl/rumilly_peak_list.sv
--- a/rtl/rumilly_peak_list.sv	2026-12-25 04:16:17.054063416 +0000
+++ b/rtl/rumilly_peak_list.sv	2026-12-25 04:43:24.709390994 +0000
@@ -3,6 +3,7 @@
 // taken every cycle. A pop shifts the list up by one and is used only by the merge.
 module rumilly_peak_list (
     input  logic        clock,
+    input  logic        test_enable,
     input  logic        clear,
     input  logic        insert,
     input  logic        pop,
@@ -20,6 +21,11 @@
     logic [7:0][31:0] key_next;
     logic [7:0][31:0] value_next;
     logic [7:0]       above_previous;
+    logic [7:0]       shift;
+    logic [7:0]       key_write;
+    logic [7:0]       key_clock;
+    logic [7:0]       value_write;
+    logic [7:0]       value_clock;
 
     // rank of the new entry
     always_comb begin
@@ -33,27 +39,46 @@
     assign above_previous = {above[6:0], 1'b0};
 
     // A list is popped at most eight times a window, so what shifts into rank 7 is never read.
+    // Rank 7 keeps its own entry, and a pop loads ranks 0 to 6 alone.
     assign key_next = {key[7], key[7:1]};
     assign value_next = {value[7], value[7:1]};
+    assign shift = {1'b0, {7{pop}}};
 
     // Keys clear to zero and values are left as they are. At most one entry of a window has key
     // zero (m = 0 at lag 511), so a cleared entry never reaches the top eight and needs no valid flag.
-    always_ff @(posedge clock) begin
-        for (int j = 0; j < 8; j++) begin
+    // The key and the value of an entry have a clock gate each, because a clear loads the key alone.
+    // A gate opens in exactly the cycles that load its register, so the registers have no hold path.
+    for (genvar j = 0; j < 8; j++) begin : g_entry
+        assign key_write[j] = clear || shift[j] || (insert && above[j] && !pop);
+        assign value_write[j] = shift[j] || (insert && above[j] && !pop);
+
+        rumilly_clock_gate u_key_gate (
+            .clock       (clock),
+            .enable      (key_write[j]),
+            .test_enable (test_enable),
+            .gated_clock (key_clock[j])
+        );
+
+        rumilly_clock_gate u_value_gate (
+            .clock       (clock),
+            .enable      (value_write[j]),
+            .test_enable (test_enable),
+            .gated_clock (value_clock[j])
+        );
+
+        always_ff @(posedge key_clock[j]) begin
             if (clear)
                 key[j] <= '0;
-            else if (pop)
+            else if (shift[j])
                 key[j] <= key_next[j];
-            else if (insert && above[j])
+            else
                 key[j] <= above_previous[j] ? key_previous[j] : new_key;
         end
-    end
 
-    always_ff @(posedge clock) begin
-        for (int j = 0; j < 8; j++) begin
-            if (pop)
+        always_ff @(posedge value_clock[j]) begin
+            if (shift[j])
                 value[j] <= value_next[j];
-            else if (insert && above[j])
+            else
                 value[j] <= above_previous[j] ? value_previous[j] : new_value;
         end
     end
diff -ruN a/rtl/rumilly_peak_search.sv b/rtl/rumilly_peak_search.sv
--- a/rtl/rumilly_peak_search.sv	2026-12-25 04:16:17.054097480 +0000
+++ b/rtl/rumilly_peak_search.sv	2026-12-25 04:16:55.895970728 +0000
@@ -8,6 +8,7 @@
 ) (
     input  logic                           clock,
     input  logic                           reset,
+    input  logic                           test_enable,
     input  logic                           window_start,
     input  logic [1:0]                     window,
     input  logic                           in_valid,
@@ -53,6 +54,8 @@
     logic [1:0]                   window_index;
     logic [31:0]                  merge_key;
     logic [31:0]                  merge_value;
+    logic                         merge_write;
+    logic                         merge_clock;
 
     // input registers
     always_ff @(posedge clock) begin
@@ -88,14 +91,15 @@
     // it must not come while busy is high; it may come as late as with the window's first output.
     for (genvar i = 0; i < LANES; i++) begin : g_list
         rumilly_peak_list u_list (
-            .clock      (clock),
-            .clear      (window_start),
-            .insert     (key_valid),
-            .pop        (pop[i]),
-            .new_key    (key[i]),
-            .new_value  (key_value[i]),
-            .head_key   (head_key[i]),
-            .head_value (head_value[i])
+            .clock       (clock),
+            .test_enable (test_enable),
+            .clear       (window_start),
+            .insert      (key_valid),
+            .pop         (pop[i]),
+            .new_key     (key[i]),
+            .new_value   (key_value[i]),
+            .head_key    (head_key[i]),
+            .head_value  (head_value[i])
         );
     end
 
@@ -157,11 +161,19 @@
             rank <= rank + 3'd1;
     end
 
-    always_ff @(posedge clock) begin
-        if (merge_load) begin
-            merge_key <= winner_key;
-            merge_value <= winner_value;
-        end
+    // popped entry
+    assign merge_write = merge_load;
+
+    rumilly_clock_gate u_merge_gate (
+        .clock       (clock),
+        .enable      (merge_write),
+        .test_enable (test_enable),
+        .gated_clock (merge_clock)
+    );
+
+    always_ff @(posedge merge_clock) begin
+        merge_key <= winner_key;
+        merge_value <= winner_value;
     end
 
     always_ff @(posedge clock) begin
diff -ruN a/rtl/rumilly_pta.sv b/rtl/rumilly_pta.sv
--- a/rtl/rumilly_pta.sv	2026-12-25 04:16:17.054132155 +0000
+++ b/rtl/rumilly_pta.sv	2026-12-25 04:17:41.056541976 +0000
@@ -220,6 +220,7 @@
     rumilly_acq_ctrl u_control (
         .clock                 (core_clk),
         .reset                 (core_reset),
+        .test_enable           (scan_en),
         .start                 (start),
         .abort                 (abort),
         .lane_strobe_toggle    (lane_strobe_toggle),
@@ -265,6 +266,7 @@
         rumilly_fft_loader u_loader (
             .clock                 (core_clk),
             .reset                 (unit_reset),
+            .test_enable           (scan_en),
             .start                 (loader_start),
             .window                (window),
             .done                  (loader_done[polarization]),
@@ -309,6 +311,7 @@
         ) u_search (
             .clock         (core_clk),
             .reset         (unit_reset),
+            .test_enable   (scan_en),
             .window_start  (window_start),
             .window        (window),
             .in_valid      (out_valid[polarization]),
@@ -340,6 +343,7 @@
     rumilly_estimator u_estimator (
         .clock           (core_clk),
         .reset           (core_reset),
+        .test_enable     (scan_en),
         .clear           (estimator_clear),
         .top_valid_x     (top_valid[0]),
         .top_window_x    (top_window[0]),
@@ -355,14 +359,15 @@
     );
 
     rumilly_record_port u_record_port (
-        .clock     (core_clk),
-        .reset     (core_reset),
-        .post      (record_post),
-        .record    (record),
-        .est_valid (est_valid),
-        .est_ready (est_ready),
-        .est_data  (est_data),
-        .waiting   (record_waiting)
+        .clock       (core_clk),
+        .reset       (core_reset),
+        .test_enable (scan_en),
+        .post        (record_post),
+        .record      (record),
+        .est_valid   (est_valid),
+        .est_ready   (est_ready),
+        .est_data    (est_data),
+        .waiting     (record_waiting)
     );
 
     // registers
@@ -373,6 +378,7 @@
         .core_reset         (core_reset),
         .axi_clock          (axi_clock),
         .axi_reset          (axi_reset),
+        .test_enable        (scan_en),
         .s_axi_awvalid      (s_axi_awvalid),
         .s_axi_awready      (s_axi_awready),
         .s_axi_awaddr       (s_axi_awaddr),
diff -ruN a/rtl/rumilly_record_port.sv b/rtl/rumilly_record_port.sv
--- a/rtl/rumilly_record_port.sv	2026-12-25 04:16:17.054191426 +0000
+++ b/rtl/rumilly_record_port.sv	2026-12-25 04:16:58.865427656 +0000
@@ -2,6 +2,7 @@
 module rumilly_record_port (
     input  logic        clock,
     input  logic        reset,
+    input  logic        test_enable,
     input  logic        post,
     input  logic [63:0] record,
     output logic        est_valid,
@@ -10,6 +11,9 @@
     output logic        waiting
 );
 
+    logic record_write;
+    logic record_clock;
+
     always_ff @(posedge clock) begin
         if (reset)
             est_valid <= 1'b0;
@@ -19,9 +23,17 @@
             est_valid <= 1'b0;
     end
 
-    always_ff @(posedge clock) begin
-        if (post)
-            est_data <= record;
+    assign record_write = post;
+
+    rumilly_clock_gate u_record_gate (
+        .clock       (clock),
+        .enable      (record_write),
+        .test_enable (test_enable),
+        .gated_clock (record_clock)
+    );
+
+    always_ff @(posedge record_clock) begin
+        est_data <= record;
     end
 
     assign waiting = est_valid && !est_ready;
