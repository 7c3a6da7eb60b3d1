// Self-checking testbench of rumilly_estimator and rumilly_record_port against the golden records.
module tb_estimator;

    logic        clock = 1'b0;
    logic        reset;
    logic        clear;
    logic        top_valid_x;
    logic [2:0]  top_window_x;
    logic [8:0]  top_lag_x;
    logic [31:0] top_magnitude_x;
    logic        top_valid_y;
    logic [2:0]  top_window_y;
    logic [8:0]  top_lag_y;
    logic [31:0] top_magnitude_y;
    logic        compute;
    logic        record_valid;
    logic [63:0] record;
    logic        est_valid;
    logic        est_ready;
    logic [63:0] est_data;
    logic        waiting;

    logic [43:0] tops [0:4095];
    logic [63:0] records [0:511];
    string       prefix;
    int          errors;
    int          cases;
    int          received;
    logic [15:0] record_count;
    logic [63:0] last_expected;
    logic [47:0] expected_fields;
    logic        check_fields;
    logic        model_valid;
    logic [63:0] model_data;
    logic [15:0] lfsr;
    logic        ready_random;
    logic        reset_previous;
    logic        wrapped;
    logic        golden_sequence;

    rumilly_estimator dut (
        .clock           (clock),
        .reset           (reset),
        .clear           (clear),
        .top_valid_x     (top_valid_x),
        .top_window_x    (top_window_x),
        .top_lag_x       (top_lag_x),
        .top_magnitude_x (top_magnitude_x),
        .top_valid_y     (top_valid_y),
        .top_window_y    (top_window_y),
        .top_lag_y       (top_lag_y),
        .top_magnitude_y (top_magnitude_y),
        .compute         (compute),
        .record_valid    (record_valid),
        .record          (record)
    );

    rumilly_record_port port (
        .clock     (clock),
        .reset     (reset),
        .post      (record_valid),
        .record    (record),
        .est_valid (est_valid),
        .est_ready (est_ready),
        .est_data  (est_data),
        .waiting   (waiting)
    );

    always #5 clock = ~clock;

    always @(negedge clock) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        if (ready_random)
            est_ready <= lfsr[0] & lfsr[3];
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 10)
            $display("ERROR at %0t: %s", $time, message);
    endtask

    // records and the record port, checked on every edge
    always @(posedge clock) begin
        reset_previous <= reset;
        if (reset) begin
            if (reset_previous && est_valid !== 1'b0)
                fail("est_valid high in reset");
            if (reset_previous && record_valid !== 1'b0)
                fail("record_valid high in reset");
            model_valid <= 1'b0;
        end else begin
            if ($isunknown({record_valid, est_valid, waiting}))
                fail("control output unknown");
            if (est_valid !== model_valid || (model_valid && est_data !== model_data))
                fail($sformatf("record port: valid %b data %h, expected %b %h", est_valid, est_data,
                               model_valid, model_data));
            if (waiting !== (model_valid && !est_ready))
                fail("waiting wrong");
            if (record_valid) begin
                received++;
                record_count = record_count + 16'd1;
                if (record[63:48] == 16'd0)
                    wrapped <= 1'b1;
                if (record[63:48] !== record_count)
                    fail($sformatf("sequence field %0d, expected %0d", record[63:48], record_count));
                if (check_fields && record[47:0] !== expected_fields)
                    fail($sformatf("record %h, expected fields %h", record, expected_fields));
                model_valid <= 1'b1;
                model_data <= record;
            end else if (est_ready) begin
                model_valid <= 1'b0;
            end
        end
    end

    task automatic send(input bit y_port, input logic [43:0] top);
        if (y_port) begin
            top_valid_y = 1'b1;
            {top_window_y, top_lag_y, top_magnitude_y} = top;
        end else begin
            top_valid_x = 1'b1;
            {top_window_x, top_lag_x, top_magnitude_x} = top;
        end
    endtask

    task automatic idle;
        top_valid_x = 1'b0;
        top_valid_y = 1'b0;
        top_window_x = 3'($urandom);
        top_window_y = 3'($urandom);
        top_lag_x = 9'($urandom);
        top_lag_y = 9'($urandom);
        top_magnitude_x = $urandom;
        top_magnitude_y = $urandom;
        compute = 1'b0;
        clear = 1'b0;
    endtask

    // The eight tops of case k, sent in one of several orders and over either port.
    task automatic load_case(input int k);
        int mode;
        int order [8];
        logic [43:0] junk;

        mode = k % 5;
        for (int w = 0; w < 8; w++)
            order[w] = (mode == 3) ? 7 - w : w;
        @(negedge clock);
        idle();
        clear = 1'b1;
        if (mode == 4) begin
            // stale values first, then both ports on one window in one cycle: X is taken
            for (int w = 0; w < 8; w++) begin
                @(negedge clock);
                idle();
                junk = {3'(w), 41'($urandom) << 9 ^ 41'($urandom)};
                send(w % 2 == 1, junk);
            end
            for (int w = 0; w < 8; w++) begin
                @(negedge clock);
                idle();
                send(1'b0, tops[8 * k + w + 1]);
                junk = {3'(w), 41'($urandom)};
                send(1'b1, junk);
            end
        end else if (mode == 0) begin
            // X and Y in lockstep, as the two peak searches report
            for (int w = 0; w < 4; w++) begin
                @(negedge clock);
                idle();
                send(1'b0, tops[8 * k + w + 1]);
                send(1'b1, tops[8 * k + w + 5]);
                repeat (k % 3) begin
                    @(negedge clock);
                    idle();
                end
            end
        end else begin
            for (int w = 0; w < 8; w++) begin
                @(negedge clock);
                idle();
                send(mode == 2, tops[8 * k + order[w] + 1]);
            end
        end
        @(negedge clock);
        idle();
    endtask

    task automatic wait_taken;
        for (int i = 0; i < 200 && (est_valid || record_valid); i++)
            @(negedge clock);
        if (est_valid)
            fail("record never taken");
    endtask

    task automatic run_case(input int k);
        load_case(k);
        expected_fields = records[k + 1][47:0];
        check_fields = 1'b1;
        if (golden_sequence && records[k + 1][63:48] !== record_count + 16'd1)
            fail("golden sequence out of step");
        compute = 1'b1;
        @(negedge clock);
        idle();
        repeat (3) @(negedge clock);
    endtask

    task automatic pulse_reset(input int cycles);
        reset = 1'b1;
        repeat (cycles) @(negedge clock);
        reset = 1'b0;
        record_count = 16'd0;
    endtask

    initial begin
        errors = 0;
        received = 0;
        record_count = 16'd0;
        check_fields = 1'b0;
        wrapped = 1'b0;
        golden_sequence = 1'b1;
        lfsr = 16'h1D0F;
        ready_random = 1'b1;
        est_ready = 1'b0;
        idle();
        reset = 1'b1;
        if (!$value$plusargs("vectors=%s", prefix))
            $fatal(1, "no +vectors=PREFIX");
        $readmemh({prefix, "_tops.hex"}, tops);
        $readmemh({prefix, "_records.hex"}, records);
        if ($isunknown(records[0]) || records[0] == 0)
            $fatal(1, "no records in %s", prefix);
        cases = int'(records[0]);
        repeat (4) @(negedge clock);
        pulse_reset(16);

        // golden cases, each record taken before the next is posted
        for (int k = 0; k < cases; k++) begin
            run_case(k);
            wait_taken();
        end
        if (received != cases)
            fail($sformatf("%0d records, expected %0d", received, cases));

        golden_sequence = 1'b0;

        // reset while a record waits: est_valid drops and the count starts again at 1
        ready_random = 1'b0;
        est_ready = 1'b0;
        run_case(0);
        if (!waiting)
            fail("record not waiting");
        pulse_reset(16);

        // compute in the first cycle after reset, from the entries kept through it
        compute = 1'b1;
        @(negedge clock);
        idle();
        est_ready = 1'b1;
        repeat (3) @(negedge clock);
        if (received != cases + 2)
            fail("no record from the first cycle after reset");
        wait_taken();

        // reset between compute and record: no record comes out
        load_case(1);
        compute = 1'b1;
        @(negedge clock);
        idle();
        pulse_reset(16);
        repeat (4) @(negedge clock);
        if (est_valid)
            fail("record posted across a reset");

        // first access after reset, then records back to back, taken in the cycle they are posted
        est_ready = 1'b1;
        for (int k = 0; k < cases; k += 37)
            run_case(k);

        // the sequence field wraps after 65,535
        load_case(cases - 1);
        expected_fields = records[cases][47:0];
        for (int i = 0; i < 65540; i++) begin
            compute = 1'b1;
            @(negedge clock);
        end
        compute = 1'b0;
        repeat (4) @(negedge clock);
        if (!wrapped)
            fail("sequence did not wrap");
        ready_random = 1'b1;
        wait_taken();

        if (errors != 0)
            $fatal(1, "FAIL estimator: %0d errors", errors);
        $display("PASS estimator: %0d cases, %0d records", cases, received);
        $finish;
    end

endmodule
