// Unit testbench of the FFT loader, engine and twiddle table, against the golden vector files
module tb;

    parameter int BUTTERFLIES = 2;

    localparam logic [1:0] FORWARD = 2'd0;
    localparam logic [1:0] PILOT = 2'd1;
    localparam logic [1:0] INVERSE = 2'd2;

    logic clock;
    logic reset = 1'b1;

    initial begin
        clock = 1'b0;
        forever #5 clock = !clock;
    end

    // capture buffers, written by the bench
    logic        capture_write_i;
    logic        capture_write_q;
    logic [6:0]  capture_write_address;
    logic [63:0] capture_write_data;
    logic        capture_read_enable_i;
    logic        capture_read_enable_q;
    logic [6:0]  capture_read_address;
    logic [63:0] capture_read_data_i;
    logic [63:0] capture_read_data_q;

    rumilly_sram_capture u_capture_i (
        .write_clk     (clock),
        .write_enable  (capture_write_i),
        .write_address (capture_write_address),
        .write_data    (capture_write_data),
        .read_clk      (clock),
        .read_enable   (capture_read_enable_i),
        .read_address  (capture_read_address),
        .read_data     (capture_read_data_i)
    );

    rumilly_sram_capture u_capture_q (
        .write_clk     (clock),
        .write_enable  (capture_write_q),
        .write_address (capture_write_address),
        .write_data    (capture_write_data),
        .read_clk      (clock),
        .read_enable   (capture_read_enable_q),
        .read_address  (capture_read_address),
        .read_data     (capture_read_data_q)
    );

    // pilot store, written by the bench while the engine is idle
    logic        bench_pilot_write;
    logic [7:0]  bench_pilot_address;
    logic [63:0] bench_pilot_data;
    logic        pilot_read;
    logic [7:0]  pilot_address;
    logic [63:0] pilot_data;

    rumilly_sram_pilot u_pilot (
        .clk        (clock),
        .enable     (bench_pilot_write || pilot_read),
        .write      (bench_pilot_write),
        .address    (bench_pilot_write ? bench_pilot_address : pilot_address),
        .write_data (bench_pilot_data),
        .read_data  (pilot_data)
    );

    // loader
    logic         loader_start;
    logic [1:0]   loader_window;
    logic         loader_done;
    logic         loader_write;
    logic [5:0]   loader_address;
    logic [255:0] loader_data;

    rumilly_fft_loader u_loader (
        .clock                 (clock),
        .reset                 (reset),
        .start                 (loader_start),
        .window                (loader_window),
        .done                  (loader_done),
        .capture_read_enable_i (capture_read_enable_i),
        .capture_read_enable_q (capture_read_enable_q),
        .capture_read_address  (capture_read_address),
        .capture_read_data_i   (capture_read_data_i),
        .capture_read_data_q   (capture_read_data_q),
        .load_write            (loader_write),
        .load_address          (loader_address),
        .load_data             (loader_data)
    );

    // engine, loaded by the loader or straight from the bench
    logic         bench_load_write;
    logic [5:0]   bench_load_address;
    logic [255:0] bench_load_data;
    logic         pass_start;
    logic [1:0]   pass_kind;
    logic         pass_done;
    logic [BUTTERFLIES-1:0][7:0]    twiddle_index;
    logic [BUTTERFLIES-1:0][31:0]   twiddle_value;
    logic                           out_valid;
    logic [2*BUTTERFLIES-1:0][8:0]  out_lag;
    logic [2*BUTTERFLIES-1:0][31:0] out_value;
    logic                           out_last;

    rumilly_fft_engine #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_engine (
        .clock         (clock),
        .reset         (reset),
        .test_enable   (1'b0),
        .pass_start    (pass_start),
        .pass_kind     (pass_kind),
        .pass_done     (pass_done),
        .load_write    (loader_write || bench_load_write),
        .load_address  (bench_load_write ? bench_load_address : loader_address),
        .load_data     (bench_load_write ? bench_load_data : loader_data),
        .twiddle_index (twiddle_index),
        .twiddle_value (twiddle_value),
        .pilot_read    (pilot_read),
        .pilot_address (pilot_address),
        .pilot_data    (pilot_data),
        .out_valid     (out_valid),
        .out_lag       (out_lag),
        .out_value     (out_value),
        .out_last      (out_last)
    );

    rumilly_twiddle_rom #(
        .PORTS (BUTTERFLIES)
    ) u_twiddle (
        .clock (clock),
        .index (twiddle_index),
        .value (twiddle_value)
    );

    // a second table, swept over every angle
    logic [1:0][7:0]  sweep_index;
    logic [1:0][31:0] sweep_value;

    rumilly_twiddle_rom #(
        .PORTS (2)
    ) u_twiddle_sweep (
        .clock (clock),
        .index (sweep_index),
        .value (sweep_value)
    );

    // vectors
    string        folder;
    int           case_count;
    logic [31:0]  count_word [0:0];
    logic [63:0]  pilot_words [0:255];
    logic [63:0]  capture_words_i [0:127];
    logic [63:0]  capture_words_q [0:127];
    logic [255:0] input_words [0:63];
    logic [255:0] forward_words [0:63];
    logic [255:0] pilot_product_words [0:63];
    logic [31:0]  output_points [0:511];
    logic [31:0]  twiddle_table [0:255];
    int           errors = 0;
    int           outputs_seen [0:511];
    int           max_window_cycles = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %s", message);
    endtask

    task automatic check_bank(input int bank, input string name, ref logic [255:0] expected [0:63]);
        logic [255:0] stored;
        for (int address = 0; address < 64; address++) begin
            stored = bank == 0 ? u_engine.u_bank0.u_macro.memory[address] : u_engine.u_bank1.u_macro.memory[address];
            if (stored !== expected[address])
                fail($sformatf("%s word %0d: got %h expected %h", name, address, stored, expected[address]));
        end
    endtask

    // a start while busy, of another kind, must be ignored
    task automatic run_pass(input logic [1:0] kind, output int cycles);
        cycles = 0;
        @(negedge clock);
        pass_start = 1'b1;
        pass_kind = kind;
        @(negedge clock);
        pass_start = 1'b0;
        cycles = 1;
        while (!pass_done) begin
            pass_start = cycles == 100;
            pass_kind = kind ^ 2'd1;
            @(negedge clock);
            cycles++;
            if (cycles > 6000) begin
                fail("pass never finished");
                break;
            end
        end
        pass_start = 1'b0;
    endtask

    task automatic reset_engine();
        reset = 1'b1;
        repeat (2) @(negedge clock);
        reset = 1'b0;
    endtask

    // A bank is only read or only written within a stage. An access belongs to the stage that
    // issued it a cycle before, so the last write of a stage may run in the next one's first cycle.
    int passes_started = 0;
    int issuing_stage = 0;
    bit [1:0] bank_direction [int];

    always @(negedge clock) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (u_engine.bank_enable[bank]) begin
                int key;
                bit [1:0] direction;
                key = 4 * issuing_stage + bank;
                direction = u_engine.bank_write[bank] ? 2'b10 : 2'b01;
                if (bank_direction.exists(key) && bank_direction[key] != direction)
                    fail($sformatf("bank %0d both read and written in one stage", bank));
                bank_direction[key] = direction;
            end
        end
        if (pass_start && !u_engine.busy)
            passes_started++;
        issuing_stage = 16 * passes_started + u_engine.stage;
    end

    // outputs of the last inverse stage
    bit collecting = 1'b0;
    int output_cycles;
    bit last_seen;

    always @(posedge clock) begin
        if (collecting) begin
            output_cycles++;
            if (out_valid) begin
                for (int lane = 0; lane < 2 * BUTTERFLIES; lane++) begin
                    outputs_seen[out_lag[lane]]++;
                    if (out_value[lane] !== output_points[out_lag[lane]])
                        fail($sformatf("lag %0d: got %h expected %h", out_lag[lane], out_value[lane],
                                       output_points[out_lag[lane]]));
                end
                last_seen = out_last;
            end else if (out_last) begin
                fail("out_last without out_valid");
            end
        end
    end

    initial begin
        string name;
        int number;
        int direct;
        int inverse_alone;
        bit loaded_directly;
        bit inverse_only;
        int file;
        int window_cycles;
        int cycles;

        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no +vectors=FOLDER");
        $readmemh({folder, "/case_count.hex"}, count_word);
        case_count = count_word[0];
        $readmemh({folder, "/twiddle.hex"}, twiddle_table);

        capture_write_i = 1'b0;
        capture_write_q = 1'b0;
        bench_pilot_write = 1'b0;
        bench_load_write = 1'b0;
        loader_start = 1'b0;
        loader_window = '0;
        pass_start = 1'b0;
        pass_kind = FORWARD;
        sweep_index = '0;
        repeat (4) @(negedge clock);
        reset = 1'b0;
        if ($isunknown({pass_done, out_valid, out_last, pilot_read, loader_done, loader_write,
                        capture_read_enable_i, capture_read_enable_q}))
            fail("a control output is unknown after reset");

        // twiddle table, every angle
        for (int e = 0; e < 256; e += 2) begin
            sweep_index[0] = 8'(e);
            sweep_index[1] = 8'(e + 1);
            @(negedge clock);
            for (int port = 0; port < 2; port++)
                if (sweep_value[port] !== twiddle_table[e + port])
                    fail($sformatf("twiddle %0d: got %h expected %h", e + port, sweep_value[port], twiddle_table[e + port]));
        end

        file = $fopen({folder, "/cases.txt"}, "r");
        for (int index = 0; index < case_count; index++) begin
            if ($fscanf(file, "%d %s %d %d", number, name, direct, inverse_alone) != 4)
                $fatal(1, "cases.txt is short");
            loaded_directly = direct != 0;
            inverse_only = inverse_alone != 0;
            $readmemh($sformatf("%s/case%0d_pilot.hex", folder, number), pilot_words);
            for (int address = 0; address < 256; address++) begin
                @(negedge clock);
                bench_pilot_write = 1'b1;
                bench_pilot_address = 8'(address);
                bench_pilot_data = pilot_words[address];
            end
            @(negedge clock);
            bench_pilot_write = 1'b0;

            if (!loaded_directly) begin
                $readmemh($sformatf("%s/case%0d_capture_i.hex", folder, number), capture_words_i);
                $readmemh($sformatf("%s/case%0d_capture_q.hex", folder, number), capture_words_q);
                for (int address = 0; address < 128; address++) begin
                    capture_write_i = 1'b1;
                    capture_write_q = 1'b1;
                    capture_write_address = 7'(address);
                    capture_write_data = capture_words_i[address];
                    @(negedge clock);
                    capture_write_i = 1'b0;
                    capture_write_data = capture_words_q[address];
                    @(negedge clock);
                    capture_write_q = 1'b0;
                end
            end

            for (int window = 0; window < 4; window++) begin
                $readmemh($sformatf("%s/case%0d_w%0d_input.hex", folder, number, window), input_words);
                $readmemh($sformatf("%s/case%0d_w%0d_forward.hex", folder, number, window), forward_words);
                $readmemh($sformatf("%s/case%0d_w%0d_pilot.hex", folder, number, window), pilot_product_words);
                $readmemh($sformatf("%s/case%0d_w%0d_output.hex", folder, number, window), output_points);
                window_cycles = 0;

                if (loaded_directly) begin
                    for (int address = 0; address < 64; address++) begin
                        bench_load_write = 1'b1;
                        bench_load_address = 6'(address);
                        bench_load_data = input_words[address];
                        @(negedge clock);
                    end
                    bench_load_write = 1'b0;
                end else begin
                    loader_start = 1'b1;
                    loader_window = 2'(window);
                    @(negedge clock);
                    loader_start = 1'b0;
                    window_cycles = 1;
                    while (!loader_done) begin
                        @(negedge clock);
                        window_cycles++;
                    end
                end
                check_bank(0, $sformatf("%s window %0d load", name, window), input_words);

                if (!inverse_only) begin
                    run_pass(FORWARD, cycles);
                    window_cycles += cycles;
                    check_bank(1, $sformatf("%s window %0d forward", name, window), forward_words);

                    run_pass(PILOT, cycles);
                    window_cycles += cycles;
                    check_bank(0, $sformatf("%s window %0d pilot multiply", name, window), pilot_product_words);
                end

                for (int lag = 0; lag < 512; lag++)
                    outputs_seen[lag] = 0;
                last_seen = 0;
                output_cycles = 0;
                collecting = 1'b1;
                run_pass(INVERSE, cycles);
                window_cycles += cycles;
                collecting = 1'b0;
                for (int lag = 0; lag < 512; lag++)
                    if (outputs_seen[lag] != 1)
                        fail($sformatf("%s window %0d lag %0d seen %0d times", name, window, lag, outputs_seen[lag]));
                if (!last_seen)
                    fail($sformatf("%s window %0d: out_last missing on the last output", name, window));

                if (!loaded_directly && window_cycles > max_window_cycles)
                    max_window_cycles = window_cycles;
                $display("%s window %0d: %0d cycles from load start to inverse done", name, window, window_cycles);
            end
        end
        $fclose(file);

        // reset in the middle of a forward pass, then the first window again from its load
        $readmemh({folder, "/case0_w0_input.hex"}, input_words);
        $readmemh({folder, "/case0_w0_forward.hex"}, forward_words);
        $readmemh({folder, "/case0_w0_pilot.hex"}, pilot_product_words);
        $readmemh({folder, "/case0_w0_output.hex"}, output_points);
        $readmemh({folder, "/case0_pilot.hex"}, pilot_words);
        for (int address = 0; address < 256; address++) begin
            @(negedge clock);
            bench_pilot_write = 1'b1;
            bench_pilot_address = 8'(address);
            bench_pilot_data = pilot_words[address];
        end
        @(negedge clock);
        bench_pilot_write = 1'b0;
        @(negedge clock);
        pass_start = 1'b1;
        pass_kind = FORWARD;
        @(negedge clock);
        pass_start = 1'b0;
        repeat (300) @(negedge clock);
        reset_engine();
        if ({pass_done, out_valid, out_last, pilot_read} !== '0)
            fail("outputs active after reset");
        for (int address = 0; address < 64; address++) begin
            bench_load_write = 1'b1;
            bench_load_address = 6'(address);
            bench_load_data = input_words[address];
            @(negedge clock);
        end
        bench_load_write = 1'b0;
        run_pass(FORWARD, cycles);
        check_bank(1, "after reset forward", forward_words);
        run_pass(PILOT, cycles);
        check_bank(0, "after reset pilot multiply", pilot_product_words);
        for (int lag = 0; lag < 512; lag++)
            outputs_seen[lag] = 0;
        collecting = 1'b1;
        run_pass(INVERSE, cycles);
        collecting = 1'b0;
        for (int lag = 0; lag < 512; lag++)
            if (outputs_seen[lag] != 1)
                fail($sformatf("after reset lag %0d seen %0d times", lag, outputs_seen[lag]));

        $display("FIGURE window_cycles %0d", max_window_cycles);
        $display("FIGURE butterflies %0d", BUTTERFLIES);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
