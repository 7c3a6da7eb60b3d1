// Self-checking testbench of rumilly_peak_search against the golden vectors.
module tb_peak_search #(
    parameter int BUTTERFLIES = 2,
    parameter int POLARIZATION = 0
);

    localparam int LANES = 2 * BUTTERFLIES;
    localparam int LINES = 65536;
    localparam int RESET_CYCLES = 16;

    // stimulus fields
    localparam int WAIT = 0;
    localparam int START = 1;
    localparam int WINDOW = 2;
    localparam int VALID = 4;
    localparam int LAST = 5;
    localparam int GRANT_MODE = 6;
    localparam int RESET = 8;
    localparam int MERGE_RESET = 9;
    localparam int LAG_BASE = 12;
    localparam int VALUE_BASE = 48;

    logic                           clock = 1'b0;
    logic                           reset;
    logic                           window_start;
    logic [1:0]                     window;
    logic                           in_valid;
    logic [LANES-1:0][8:0]          in_lag;
    logic [LANES-1:0][31:0]         in_value;
    logic                           in_last;
    logic                           store_request;
    logic                           store_grant;
    logic [5:0]                     store_address;
    logic [63:0]                    store_data;
    logic                           top_valid;
    logic [2:0]                     top_window;
    logic [8:0]                     top_lag;
    logic [31:0]                    top_magnitude;
    logic                           busy;

    logic [175:0] stimulus [0:LINES-1];
    logic [69:0]  writes [0:1023];
    logic [43:0]  tops [0:255];
    logic [175:0] line;
    logic [1:0]   grant_mode;
    logic [15:0]  lfsr;
    string        prefix;
    int           errors;
    int           write_index;
    int           top_index;
    logic         pending;
    logic         discard;
    logic [69:0]  pending_write;

    rumilly_peak_search #(
        .BUTTERFLIES  (BUTTERFLIES),
        .POLARIZATION (POLARIZATION)
    ) dut (
        .clock         (clock),
        .reset         (reset),
        .window_start  (window_start),
        .window        (window),
        .in_valid      (in_valid),
        .in_lag        (in_lag),
        .in_value      (in_value),
        .in_last       (in_last),
        .store_request (store_request),
        .store_grant   (store_grant),
        .store_address (store_address),
        .store_data    (store_data),
        .top_valid     (top_valid),
        .top_window    (top_window),
        .top_lag       (top_lag),
        .top_magnitude (top_magnitude),
        .busy          (busy)
    );

    always #5 clock = ~clock;

    // grant pattern
    always @(negedge clock) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end

    assign store_grant = grant_mode == 2'd0 ? 1'b1 : grant_mode == 2'd1 ? lfsr[0] : lfsr[0] & lfsr[1];

    task automatic fail(input string message);
        errors++;
        if (errors <= 10)
            $display("ERROR at %0t: %s", $time, message);
    endtask

    task automatic drive(input logic [175:0] word);
        reset = word[RESET];
        window_start = word[START];
        window = word[WINDOW +: 2];
        in_valid = word[VALID];
        in_last = word[LAST];
        grant_mode = word[GRANT_MODE +: 2];
        for (int i = 0; i < LANES; i++) begin
            in_lag[i] = word[LAG_BASE + 9 * i +: 9];
            in_value[i] = word[VALUE_BASE + 32 * i +: 32];
        end
    endtask

    // checks on every edge
    always @(posedge clock) begin
        if (!reset) begin
            if ($isunknown({store_request, top_valid, busy}))
                fail("control output unknown");
            if (in_last && !busy)
                fail("busy low with in_last");
            if (pending && (!store_request || {store_address, store_data} != pending_write))
                fail("store request dropped or changed before its grant");
            if (store_request && store_grant && !discard) begin
                if ({store_address, store_data} !== writes[write_index + 1])
                    fail($sformatf("write %0d: %h %h, expected %h", write_index,
                                   store_address, store_data, writes[write_index + 1]));
                write_index++;
            end
            if (top_valid && !discard) begin
                if ({top_window, top_lag, top_magnitude} !== tops[top_index + 1])
                    fail($sformatf("top %0d: %h %h %h, expected %h", top_index, top_window,
                                   top_lag, top_magnitude, tops[top_index + 1]));
                top_index++;
            end
            pending <= store_request && !store_grant;
            pending_write <= {store_address, store_data};
        end else begin
            pending <= 1'b0;
        end
    end

    initial begin
        int count;
        int waited;

        errors = 0;
        write_index = 0;
        top_index = 0;
        lfsr = 16'hACE1;
        discard = 1'b0;
        drive('0);
        reset = 1'b1;
        if (!$value$plusargs("vectors=%s", prefix))
            $fatal(1, "no +vectors=PREFIX");
        $readmemh({prefix, "_stimulus.hex"}, stimulus);
        $readmemh({prefix, "_writes.hex"}, writes);
        $readmemh({prefix, "_tops.hex"}, tops);
        count = int'(stimulus[0]);
        if (count == 0 || $isunknown(stimulus[0]))
            $fatal(1, "no stimulus in %s", prefix);

        for (int n = 1; n <= count; n++) begin
            line = stimulus[n];
            @(negedge clock);
            if (line[WAIT]) begin
                drive({line[175:12], 4'b0, line[GRANT_MODE +: 2], 6'b0});
                waited = 0;
                while (busy && waited < 2000) begin
                    @(negedge clock);
                    waited++;
                end
                if (busy)
                    fail("busy stuck high");
            end
            if (line[MERGE_RESET]) begin
                discard = 1'b1;
                drive({line[175:12], 4'b0, line[GRANT_MODE +: 2], 6'b0});
                waited = 0;
                while (!store_request && waited < 100) begin
                    @(negedge clock);
                    waited++;
                end
                if (!store_request)
                    fail("merge did not start");
            end
            drive(line);
            if (line[RESET])
                repeat (RESET_CYCLES - 1) @(negedge clock);
            if (line[MERGE_RESET]) begin
                @(negedge clock);
                discard = 1'b0;
                if (store_request || top_valid || busy)
                    fail("merge outputs survive a reset");
                drive({line[175:12], 4'b0, line[GRANT_MODE +: 2], 6'b0});
            end
        end

        // drain
        @(negedge clock);
        drive('0);
        for (int i = 0; i < 2000 && busy; i++)
            @(negedge clock);
        repeat (4) @(negedge clock);
        if (write_index != int'(writes[0]))
            fail($sformatf("%0d writes, expected %0d", write_index, int'(writes[0])));
        if (top_index != int'(tops[0]))
            fail($sformatf("%0d tops, expected %0d", top_index, int'(tops[0])));

        if (errors != 0)
            $fatal(1, "FAIL peak search B=%0d P=%0d: %0d errors", BUTTERFLIES, POLARIZATION, errors);
        $display("PASS peak search B=%0d P=%0d: %0d windows, %0d writes", BUTTERFLIES,
                 POLARIZATION, top_index, write_index);
        $finish;
    end

endmodule
