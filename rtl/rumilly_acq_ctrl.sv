// Runs one acquisition from START to the posted record. After START it keeps the latest strobe event
// of every running lane live for W cycles, accepts the first set of four live events, raises arm a
// fixed delay later and checks that the four lanes started within W. Once all four lanes are done it
// takes both polarizations through load, forward, multiply and inverse for each of the four windows,
// then has the estimator build the record and posts it.
module rumilly_acq_ctrl (
    input  logic        clock,
    input  logic        reset,

    // commands
    input  logic        start,
    input  logic        abort,

    // lanes, bit 0 XI to bit 3 YQ, in their own clocks
    input  logic [3:0]  lane_strobe_toggle,
    input  logic [3:0]  lane_heartbeat_toggle,
    input  logic [3:0]  lane_start_toggle,
    input  logic [3:0]  lane_done,
    output logic        arm,

    // loaders and engines, both polarizations in lockstep
    output logic        loader_start,
    output logic [1:0]  window,
    input  logic        loader_done_x,
    input  logic        loader_done_y,
    output logic        pass_start,
    output logic [1:0]  pass_kind,
    input  logic        pass_done_x,
    input  logic        pass_done_y,
    output logic        window_start,
    output logic        unit_flush,

    // peak search, estimator and record port
    input  logic        top_valid_x,
    input  logic        top_valid_y,
    input  logic        search_busy_x,
    input  logic        search_busy_y,
    output logic        estimator_clear,
    output logic        estimator_compute,
    input  logic        record_valid,
    output logic        record_post,
    input  logic        record_visible,

    // status
    output logic        busy,
    output logic        status_done,
    output logic        status_timeout,
    output logic        status_align_error,
    output logic        status_aborted,
    output logic        page,
    output logic [3:0]  running,
    output logic        acquisition_end,
    output logic [15:0] cycles
);

    // W, 10 core cycles (9.4 ns)
    localparam int LIVE_CYCLES = 10;

    // Arm rises ARM_DELAY cycles after the edge that ends the accept cycle. From the latest strobe
    // at the pins: lane capture flops and event register (1 lane cycle), toggle (1), two-flop sync
    // into the core (1 to 2 core cycles), edge detect to accept edge (1), ARM_DELAY, arm flop to
    // the lane's two-flop sync (1 to 2 lane cycles). That is 5 + ARM_DELAY to 7 + ARM_DELAY cycles,
    // 14.1 to 16.0 ns with 10, inside D = 12 to 18 ns; 8 to 12 would also fit.
    localparam int ARM_DELAY = 10;

    localparam logic [10:0] TIMEOUT_LAST = 11'd2047;

    localparam logic [3:0] RUNNING_COUNT = 4'd8;

    localparam logic [1:0] PASS_FORWARD = 2'd0;
    localparam logic [1:0] PASS_MULTIPLY = 2'd1;
    localparam logic [1:0] PASS_INVERSE = 2'd2;

    typedef enum logic [3:0] {
        IDLE,
        ALIGN,
        ARM_WAIT,
        CAPTURE,
        LOAD,
        FORWARD,
        MULTIPLY,
        INVERSE,
        DRAIN,
        RECORD
    } state_type;

    state_type        state;
    logic [3:0]       strobe_seen;
    logic [3:0]       heartbeat_seen;
    logic [3:0]       start_seen;
    logic [3:0]       done_seen;
    logic [3:0]       strobe_previous;
    logic [3:0]       heartbeat_previous;
    logic [3:0]       start_previous;
    logic [3:0]       strobe_event;
    logic [3:0]       heartbeat_change;
    logic [3:0]       start_event;
    logic [3:0][3:0]  running_count;
    logic [3:0][3:0]  live_count;
    logic [3:0]       live;
    logic             accept;
    logic [3:0]       started;
    logic [3:0]       started_next;
    logic [3:0]       start_age;
    logic             misaligned;
    logic             capture_done;
    logic [10:0]      timeout_count;
    logic             timed_out;
    logic [3:0]       arm_count;
    logic             next_page;
    logic             step_done_x;
    logic             step_done_y;
    logic             held_done_x;
    logic             held_done_y;
    logic             both_done;
    logic [2:0]       top_count_x;
    logic [2:0]       top_count_y;
    logic             results_ready;
    logic             capturing;
    logic             processing;
    logic [15:0]      cycle_count;

    // lane crossings
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        rumilly_sync u_strobe_sync (
            .clock    (clock),
            .reset    (reset),
            .data_in  (lane_strobe_toggle[lane]),
            .data_out (strobe_seen[lane])
        );

        rumilly_sync u_heartbeat_sync (
            .clock    (clock),
            .reset    (reset),
            .data_in  (lane_heartbeat_toggle[lane]),
            .data_out (heartbeat_seen[lane])
        );

        rumilly_sync u_start_sync (
            .clock    (clock),
            .reset    (reset),
            .data_in  (lane_start_toggle[lane]),
            .data_out (start_seen[lane])
        );

        rumilly_sync u_done_sync (
            .clock    (clock),
            .reset    (reset),
            .data_in  (lane_done[lane]),
            .data_out (done_seen[lane])
        );
    end

    // edge detect
    always_ff @(posedge clock) begin
        strobe_previous <= strobe_seen;
        heartbeat_previous <= heartbeat_seen;
        start_previous <= start_seen;
    end

    assign heartbeat_change = heartbeat_seen ^ heartbeat_previous;
    assign strobe_event = (strobe_seen ^ strobe_previous) & running;
    assign start_event = start_seen ^ start_previous;

    // Running seven cycles after the second heartbeat change. A lane clock that returns after a
    // core reset can flip both toggles on the edges before its own reset takes hold, and its old
    // heartbeat value shows as one more change after our reset, so a stale strobe flip can reach us
    // up to five cycles after a second change.
    for (genvar lane = 0; lane < 4; lane++) begin : g_running
        always_ff @(posedge clock) begin
            if (reset)
                running_count[lane] <= 4'd0;
            else if (running_count[lane] < 4'd2) begin
                if (heartbeat_change[lane])
                    running_count[lane] <= running_count[lane] + 4'd1;
            end else if (running_count[lane] != RUNNING_COUNT)
                running_count[lane] <= running_count[lane] + 4'd1;
        end

        assign running[lane] = running_count[lane] == RUNNING_COUNT;
    end

    // live strobe events
    for (genvar lane = 0; lane < 4; lane++) begin : g_live
        always_ff @(posedge clock) begin
            if (state != ALIGN)
                live_count[lane] <= 4'd0;
            else if (strobe_event[lane])
                live_count[lane] <= 4'(LIVE_CYCLES);
            else if (live_count[lane] != 4'd0)
                live_count[lane] <= live_count[lane] - 4'd1;
        end

        assign live[lane] = strobe_event[lane] | (live_count[lane] != 4'd0);
    end

    assign accept = &live;

    // start alignment
    assign started_next = started | start_event;

    always_ff @(posedge clock) begin
        if (state != CAPTURE) begin
            started <= 4'd0;
            start_age <= 4'd0;
        end else begin
            started <= started_next;
            if (|started_next && !(&started_next) && start_age != 4'(LIVE_CYCLES + 1))
                start_age <= start_age + 4'd1;
        end
    end

    assign misaligned = &started && start_age > 4'(LIVE_CYCLES);
    assign capture_done = &started && start_age <= 4'(LIVE_CYCLES) && &done_seen;

    // timeout from START to capture done
    always_ff @(posedge clock) begin
        if (capturing)
            timeout_count <= timeout_count + 11'd1;
        else
            timeout_count <= 11'd0;
    end

    assign timed_out = timeout_count == TIMEOUT_LAST;

    // loader and pass completion of both polarizations
    assign step_done_x = (state == LOAD) ? loader_done_x : pass_done_x;
    assign step_done_y = (state == LOAD) ? loader_done_y : pass_done_y;
    assign both_done = (step_done_x | held_done_x) & (step_done_y | held_done_y);

    always_ff @(posedge clock) begin
        if (!processing || both_done) begin
            held_done_x <= 1'b0;
            held_done_y <= 1'b0;
        end else begin
            held_done_x <= held_done_x | step_done_x;
            held_done_y <= held_done_y | step_done_y;
        end
    end

    // rank-0 entries of the eight windows
    always_ff @(posedge clock) begin
        if (state == IDLE) begin
            top_count_x <= 3'd0;
            top_count_y <= 3'd0;
        end else begin
            if (top_valid_x)
                top_count_x <= top_count_x + 3'd1;
            if (top_valid_y)
                top_count_y <= top_count_y + 3'd1;
        end
    end

    assign results_ready = top_count_x == 3'd4 && top_count_y == 3'd4 && !search_busy_x && !search_busy_y;

    assign capturing = state == ALIGN || state == ARM_WAIT || state == CAPTURE;
    assign processing = state == LOAD || state == FORWARD || state == MULTIPLY || state == INVERSE || state == DRAIN;
    assign busy = state != IDLE;

    // An abort after compute is not taken: the estimator counts the record in its sequence field.
    assign record_post = record_valid && state == RECORD;

    // acquisition sequence
    always_ff @(posedge clock) begin
        if (reset) begin
            state <= IDLE;
            arm <= 1'b0;
            loader_start <= 1'b0;
            pass_start <= 1'b0;
            window_start <= 1'b0;
            estimator_clear <= 1'b0;
            estimator_compute <= 1'b0;
            unit_flush <= 1'b0;
            acquisition_end <= 1'b0;
            status_done <= 1'b0;
            status_timeout <= 1'b0;
            status_align_error <= 1'b0;
            status_aborted <= 1'b0;
            page <= 1'b0;
            next_page <= 1'b0;
            cycles <= 16'd0;
        end else begin
            loader_start <= 1'b0;
            pass_start <= 1'b0;
            window_start <= 1'b0;
            estimator_clear <= 1'b0;
            estimator_compute <= 1'b0;
            unit_flush <= 1'b0;
            acquisition_end <= 1'b0;

            if (abort && (capturing || processing)) begin
                state <= IDLE;
                arm <= 1'b0;
                unit_flush <= processing;
                status_aborted <= 1'b1;
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            state <= ALIGN;
                            estimator_clear <= 1'b1;
                            status_done <= 1'b0;
                            status_timeout <= 1'b0;
                            status_align_error <= 1'b0;
                            status_aborted <= 1'b0;
                            page <= next_page;
                            next_page <= ~next_page;
                        end
                    end

                    ALIGN: begin
                        if (timed_out) begin
                            state <= IDLE;
                            status_timeout <= 1'b1;
                            acquisition_end <= 1'b1;
                        end else if (accept) begin
                            state <= ARM_WAIT;
                            arm_count <= 4'(ARM_DELAY - 1);
                        end
                    end

                    ARM_WAIT: begin
                        if (timed_out) begin
                            state <= IDLE;
                            status_timeout <= 1'b1;
                            acquisition_end <= 1'b1;
                        end else if (arm_count == 4'd0) begin
                            state <= CAPTURE;
                            arm <= 1'b1;
                        end else
                            arm_count <= arm_count - 4'd1;
                    end

                    CAPTURE: begin
                        if (misaligned) begin
                            state <= IDLE;
                            arm <= 1'b0;
                            status_align_error <= 1'b1;
                            acquisition_end <= 1'b1;
                        end else if (capture_done) begin
                            state <= LOAD;
                            arm <= 1'b0;
                            window <= 2'd0;
                            loader_start <= 1'b1;
                        end else if (timed_out) begin
                            state <= IDLE;
                            arm <= 1'b0;
                            status_timeout <= 1'b1;
                            acquisition_end <= 1'b1;
                        end
                    end

                    LOAD: begin
                        if (both_done) begin
                            state <= FORWARD;
                            pass_start <= 1'b1;
                            pass_kind <= PASS_FORWARD;
                        end
                    end

                    FORWARD: begin
                        if (both_done) begin
                            state <= MULTIPLY;
                            pass_start <= 1'b1;
                            pass_kind <= PASS_MULTIPLY;
                        end
                    end

                    MULTIPLY: begin
                        if (both_done) begin
                            state <= INVERSE;
                            pass_start <= 1'b1;
                            pass_kind <= PASS_INVERSE;
                            window_start <= 1'b1;
                        end
                    end

                    INVERSE: begin
                        if (both_done) begin
                            if (window == 2'd3)
                                state <= DRAIN;
                            else begin
                                state <= LOAD;
                                window <= window + 2'd1;
                                loader_start <= 1'b1;
                            end
                        end
                    end

                    DRAIN: begin
                        if (results_ready) begin
                            state <= RECORD;
                            estimator_compute <= 1'b1;
                        end
                    end

                    RECORD: begin
                        if (record_visible) begin
                            state <= IDLE;
                            status_done <= 1'b1;
                            acquisition_end <= 1'b1;
                            cycles <= cycle_count;
                        end
                    end
                endcase
            end
        end
    end

    // capture done to record posted, saturating
    always_ff @(posedge clock) begin
        if (state == CAPTURE)
            cycle_count <= 16'd1;
        else if (cycle_count != 16'hFFFF)
            cycle_count <= cycle_count + 16'd1;
    end

endmodule
