// Unit bench of the strobe coincidence window and the start alignment check of acquisition control
`timescale 1ps / 1fs

module window_tb;

    localparam real STROBE_SPREAD_PS = 8000.0;
    localparam real WINDOW_PS = 10000.0;

    real period_ps = 0.0;
    int  accept_gap;
    int  reject_gap;

    logic       clock = 1'b0;
    logic       reset = 1'b1;
    logic       start = 1'b0;
    logic [3:0] strobe_toggle = 4'd0;
    logic [3:0] heartbeat_toggle = 4'd0;
    logic [3:0] start_toggle = 4'd0;
    logic [3:0] lane_done = 4'd0;
    logic       arm;
    logic       loader_start;
    logic       busy;
    logic       status_align_error;
    logic       acquisition_end;
    logic [3:0] running;

    rumilly_acq_ctrl dut (
        .clock                 (clock),
        .reset                 (reset),
        .test_enable           (1'b0),
        .start                 (start),
        .abort                 (1'b0),
        .lane_strobe_toggle    (strobe_toggle),
        .lane_heartbeat_toggle (heartbeat_toggle),
        .lane_start_toggle     (start_toggle),
        .lane_done             (lane_done),
        .arm                   (arm),
        .loader_start          (loader_start),
        .window                (),
        .loader_done_x         (1'b0),
        .loader_done_y         (1'b0),
        .pass_start            (),
        .pass_kind             (),
        .pass_done_x           (1'b0),
        .pass_done_y           (1'b0),
        .window_start          (),
        .unit_flush            (),
        .top_valid_x           (1'b0),
        .top_valid_y           (1'b0),
        .search_busy_x         (1'b0),
        .search_busy_y         (1'b0),
        .estimator_clear       (),
        .estimator_compute     (),
        .record_valid          (1'b0),
        .record_post           (),
        .record_visible        (1'b0),
        .busy                  (busy),
        .status_done           (),
        .status_timeout        (),
        .status_align_error    (status_align_error),
        .status_aborted        (),
        .page                  (),
        .running               (running),
        .acquisition_end       (acquisition_end),
        .cycles                ()
    );

    int errors = 0;

    initial begin
        wait (period_ps > 0.0);
        forever #(period_ps / 2.0) clock = ~clock;
    end

    // inputs change on the falling edge
    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clock);
    endtask

    task automatic report(input string kind, input int gap, input string outcome, input string expected);
        if (outcome != expected)
            errors++;
        $display("%-6s gap %0d cycles: %-12s expected %-12s %s", kind, gap, outcome, expected, (outcome == expected) ? "pass" : "FAIL");
    endtask

    // reset, four running lanes, then START
    task automatic begin_acquisition();
        reset = 1'b1;
        strobe_toggle = 4'd0;
        heartbeat_toggle = 4'd0;
        start_toggle = 4'd0;
        lane_done = 4'd0;
        wait_cycles(4);
        reset = 1'b0;

        repeat (2) begin
            wait_cycles(4);
            heartbeat_toggle = ~heartbeat_toggle;
        end
        wait_cycles(14);
        if (running != 4'hF) begin
            errors++;
            $display("ERROR: running %b before START", running);
        end

        start = 1'b1;
        wait_cycles(1);
        start = 1'b0;
        wait_cycles(4);
    endtask

    // XI first, YQ gap cycles later, XQ and YI halfway
    task automatic send_events(input bit starts, input int gap);
        int offset [4];
        offset = '{0, gap / 2, gap / 2, gap};
        for (int cycle = 0; cycle <= gap; cycle++) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (offset[lane] == cycle && starts)
                    start_toggle[lane] = ~start_toggle[lane];
                else if (offset[lane] == cycle)
                    strobe_toggle[lane] = ~strobe_toggle[lane];
            end
            wait_cycles(1);
        end
    endtask

    task automatic strobe_case(input int gap, input string expected);
        bit armed = 1'b0;
        bit ended = 1'b0;
        begin_acquisition();
        send_events(1'b0, gap);
        repeat (40) begin
            wait_cycles(1);
            armed |= arm;
            ended |= acquisition_end;
        end
        if (armed)
            report("strobe", gap, "accepted", expected);
        else if (busy && !ended)
            report("strobe", gap, "waiting", expected);
        else
            report("strobe", gap, "ended", expected);
    endtask

    // Done is raised well after the last start, so an alignment error has long been decided by then.
    task automatic start_case(input int gap, input string expected);
        bit armed = 1'b0;
        bit align_error = 1'b0;
        bit capture_done = 1'b0;
        begin_acquisition();
        send_events(1'b0, 0);
        for (int count = 0; count < 40 && !armed; count++) begin
            wait_cycles(1);
            armed = arm;
        end
        if (!armed) begin
            report("start", gap, "never armed", expected);
            return;
        end

        wait_cycles(3);
        send_events(1'b1, gap);
        repeat (20) begin
            wait_cycles(1);
            align_error |= status_align_error;
        end
        lane_done = 4'hF;
        repeat (10) begin
            wait_cycles(1);
            align_error |= status_align_error;
            capture_done |= loader_start;
        end
        if (align_error)
            report("start", gap, "align error", expected);
        else if (capture_done)
            report("start", gap, "no error", expected);
        else
            report("start", gap, "no outcome", expected);
    endtask

    initial begin
        if (!$value$plusargs("period_ps=%f", period_ps) || period_ps <= 0.0) begin
            $display("UNIT FAIL window: no +period_ps");
            $finish;
        end

        // lane skew plus one cycle of synchronizer range, against the window
        accept_gap = int'($ceil(STROBE_SPREAD_PS / period_ps)) + 1;
        reject_gap = int'($floor(WINDOW_PS / period_ps)) + 1;
        $display("core period %0.2f ps: accept at %0d cycles, reject at %0d", period_ps, accept_gap, reject_gap);

        strobe_case(0, "accepted");
        strobe_case(accept_gap, "accepted");
        strobe_case(reject_gap, "waiting");
        start_case(0, "no error");
        start_case(accept_gap, "no error");
        start_case(reject_gap, "align error");

        if (errors == 0)
            $display("UNIT PASS window");
        else
            $display("UNIT FAIL window: %0d errors", errors);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("UNIT FAIL window: watchdog");
        $finish;
    end

endmodule
