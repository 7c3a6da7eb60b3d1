// Self-checking top-level testbench of rumilly_pta
module rumilly_pta_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Figures of the interface specification
    localparam real STROBE_SKEW_NS = 8.0;
    localparam int  CORE_RESET_CYCLES = 16;
    localparam int  AXI_RESET_CYCLES = 8;
    localparam int  CORE_RELEASE_CYCLES = 8;
    localparam int  AXI_RELEASE_CYCLES = 6;
    localparam int  CAPTURE_TIMEOUT_CYCLES = 2048;
    localparam int  WINDOW_CYCLES = 2801;

    // Register map
    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] CTRL_ADDRESS = 12'h004;
    localparam logic [11:0] STATUS_ADDRESS = 12'h008;
    localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
    localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
    localparam logic [11:0] CYCLES_ADDRESS = 12'h014;
    localparam logic [11:0] RECORD_LO_ADDRESS = 12'h018;
    localparam logic [11:0] RECORD_HI_ADDRESS = 12'h01C;
    localparam logic [11:0] PEAK_ADDRESS = 12'h400;
    localparam logic [11:0] PILOT_ADDRESS = 12'h800;

    localparam logic [31:0] START = 32'h1;
    localparam logic [31:0] ABORT = 32'h2;

    // STATUS bits
    localparam int BUSY = 0;
    localparam int RECORD_WAITING = 1;
    localparam int DONE = 2;
    localparam int TIMEOUT = 3;
    localparam int ALIGN_ERROR = 4;
    localparam int ABORTED = 5;
    localparam int PAGE = 6;

    // Transfer outcomes beside the two responses
    localparam int OKAY = 0;
    localparam int SLVERR = 2;
    localparam int NOT_ACCEPTED = 10;
    localparam int DROPPED = 11;
    localparam int NO_RESPONSE = 12;

    // Cases written by the model
    localparam int CASE_SLOTS = 20;
    localparam int BASE_CASES = 12;

    // DUT ports
    logic        core_clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        axi_aresetn = 1'b0;
    logic        est_valid;
    logic        est_ready = 1'b0;
    logic [63:0] est_data;
    logic        lclk [4];
    logic [31:0] lane_data [4];
    logic        lane_sync [4];
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        irq;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    rumilly_pta dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .est_valid     (est_valid),
        .est_ready     (est_ready),
        .est_data      (est_data),
        .lclk_xi       (lclk[0]),
        .lane_xi_data  (lane_data[0]),
        .lane_xi_sync  (lane_sync[0]),
        .lclk_xq       (lclk[1]),
        .lane_xq_data  (lane_data[1]),
        .lane_xq_sync  (lane_sync[1]),
        .lclk_yi       (lclk[2]),
        .lane_yi_data  (lane_data[2]),
        .lane_yi_sync  (lane_sync[2]),
        .lclk_yq       (lclk[3]),
        .lane_yq_data  (lane_data[3]),
        .lane_yq_sync  (lane_sync[3]),
        .axi_clk       (axi_clk),
        .axi_aresetn   (axi_aresetn),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run state
    string test_name = "";
    int    seed = 1;
    int    failures = 0;
    bit    verbose = 1'b0;
    bit    bench_started = 1'b0;
    real   core_period_ns = 0.94118;
    int unsigned random_state = 32'h1;

    // Lane drivers
    real         lane_period_ns [4] = '{default: 0.94118};
    real         lane_phase_ns [4] = '{default: 0.0};
    logic        lane_running [4] = '{default: 1'b0};
    logic        lane_strobe_enable [4] = '{default: 1'b1};
    real         lane_align_ns [4] = '{default: 0.0};
    int          lane_align_period [4] = '{default: 0};
    int          lane_align_request [4] = '{default: 0};
    int          data_epoch = 0;
    logic [6:0]  lane_word_index [4];
    real         lane_strobe_ns [4];
    int          lane_strobe_period [4];
    logic [63:0] lane_image [4][128];
    int          next_align_period = 1000;

    for (genvar lane = 0; lane < 4; lane++) begin : lanes
        rumilly_lane_driver u_driver (
            .period_ns     (lane_period_ns[lane]),
            .phase_ns      (lane_phase_ns[lane]),
            .running       (lane_running[lane]),
            .strobe_enable (lane_strobe_enable[lane]),
            .align_ns      (lane_align_ns[lane]),
            .align_period  (lane_align_period[lane]),
            .align_request (lane_align_request[lane]),
            .epoch         (data_epoch),
            .word          (lane_image[lane][lane_word_index[lane]]),
            .word_index    (lane_word_index[lane]),
            .lclk          (lclk[lane]),
            .data          (lane_data[lane]),
            .sync          (lane_sync[lane]),
            .strobe_ns     (lane_strobe_ns[lane]),
            .strobe_period (lane_strobe_period[lane])
        );
    end

    // Cases
    string       case_name [CASE_SLOTS];
    int          case_base [CASE_SLOTS];
    int          case_rotation [CASE_SLOTS];
    int          case_count = 0;
    logic [63:0] case_lane [CASE_SLOTS][4][128];
    logic [31:0] case_pilot [CASE_SLOTS][512];
    logic [63:0] case_peaks [CASE_SLOTS][64];
    logic [63:0] case_record [CASE_SLOTS];
    logic [63:0] file_words [128];
    logic [31:0] file_pilot [512];
    logic [63:0] file_record [1];
    int          loaded_pilot = -1;
    bit          irq_enabled = 1'b0;
    bit          monitors_on = 1'b0;
    real         lane_skew_ns [4];
    bit          suppress_near = 1'b0;

    // Acquisition bookkeeping
    int          records_since_reset = 0;
    int          starts_since_reset = 0;
    int          acquisition_cycles_max = 0;
    int          completed_acquisitions = 0;
    int          butterflies = 0;
    real         last_accept_ns = 0.0;
    int          accept_latency_cycles = 1;
    real         start_late_ns = 0.0;

    // Record port monitor
    int          ready_mode = 0;
    bit          ready_block = 1'b0;
    int          ready_delay_max = 0;
    int          records_taken = 0;
    logic [63:0] last_taken_record = '0;
    real         valid_rise_ns = 0.0;
    int          valid_rises = 0;

    // Reset bookkeeping for the monitors
    real         core_reset_fall_ns = 0.0;
    real         core_reset_rise_ns = 0.0;
    real         axi_reset_fall_ns = 0.0;
    real         axi_reset_rise_ns = 0.0;
    int          axi_resets = 0;

    function automatic real now_ns();
        real t;
        t = $realtime;
        return t;
    endfunction

    task automatic wait_until(input real target_ns);
        real delay;
        delay = target_ns - now_ns();
        if (delay > 0.0)
            #(delay);
    endtask

    // Checks
    task automatic fail(input string message);
        failures++;
        $display("BENCH FAIL at %t: %s", $realtime, message);
    endtask

    initial begin : failure_limit
        wait (failures >= 25);
        $display("BENCH FAIL %s: too many failures, run stopped", test_name);
        $finish;
    end

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_next() % limit);
    endfunction

    // Clocks: axi_clk rises with every other core_clk rising edge, in the same time step.
    initial begin : clock_generator
        longint half_cycles;
        real first_ns;
        half_cycles = 0;
        wait (bench_started);
        first_ns = now_ns() + core_period_ns;
        forever begin
            wait_until(first_ns + real'(half_cycles) * core_period_ns * 0.5);
            if (half_cycles % 2 == 0) begin
                axi_clk = (half_cycles % 4 == 0);
                core_clk = 1'b1;
            end else begin
                core_clk = 1'b0;
            end
            half_cycles++;
        end
    end

    // Drive and sample points: inputs change a quarter core cycle after an edge, and outputs
    // are read shortly before the next edge, so zero-delay races cannot arise.
    task automatic axi_drive_point();
        @(posedge axi_clk);
        #(core_period_ns * 0.25);
    endtask

    task automatic axi_sample_point();
        @(negedge axi_clk);
        #(core_period_ns * 0.6);
    endtask

    task automatic core_drive_point();
        @(posedge core_clk);
        #(core_period_ns * 0.25);
    endtask

    task automatic axi_cycles(input int count);
        repeat (count)
            axi_drive_point();
    endtask

    task automatic core_cycles(input int count);
        repeat (count)
            core_drive_point();
    endtask

    function automatic string outcome_name(input int outcome);
        case (outcome)
            OKAY: return "OKAY";
            SLVERR: return "SLVERR";
            1: return "EXOKAY";
            3: return "DECERR";
            NOT_ACCEPTED: return "not accepted";
            DROPPED: return "dropped";
            NO_RESPONSE: return "no response";
            default: return "unknown";
        endcase
    endfunction

    // AXI master: one process serves the requests of the tasks below, one transfer at a time,
    // and checks the outcome and data that a request expects.
    int          request_count = 0;
    int          served_count = 0;
    bit          request_busy = 1'b0;
    bit          request_write = 1'b0;
    logic [11:0] request_address = '0;
    logic [31:0] request_data = '0;
    logic [3:0]  request_strobe = '0;
    int          request_outcome = -1;
    logic [31:0] request_value = '0;
    logic [31:0] request_mask = '0;
    string       request_what = "";
    logic [31:0] served_data = '0;
    int          served_outcome = 0;

    // Processes that share the master take turns; none is preempted between the test and the set.
    task automatic axi_request(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, input int expected, input logic [31:0] value,
                               input logic [31:0] mask, input string what,
                               output logic [31:0] read_data, output int outcome);
        while (request_busy)
            wait (!request_busy);
        request_busy = 1'b1;
        request_write = write;
        request_address = address;
        request_data = data;
        request_strobe = strobe;
        request_outcome = expected;
        request_value = value;
        request_mask = mask;
        request_what = what;
        request_count++;
        wait (served_count == request_count);
        read_data = served_data;
        outcome = served_outcome;
        request_busy = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] value,
                             input logic [3:0] strobe, output int outcome);
        logic [31:0] unused;
        axi_request(1'b1, address, value, strobe, -1, '0, '0, "", unused, outcome);
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] value,
                            output int outcome);
        axi_request(1'b0, address, '0, '0, -1, '0, '0, "", value, outcome);
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] value,
                                input logic [3:0] strobe, input int expected, input string what);
        logic [31:0] unused;
        int outcome;
        axi_request(1'b1, address, value, strobe, expected, '0, '0, what, unused, outcome);
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_value,
                               input logic [31:0] mask, input int expected, input string what);
        logic [31:0] unused;
        int outcome;
        axi_request(1'b0, address, '0, '0, expected, expected_value, mask, what, unused, outcome);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value,
                                 input string what);
        int outcome;
        axi_request(1'b0, address, '0, '0, OKAY, '0, '0, what, value, outcome);
    endtask

    task automatic judge_transfer();
        if (request_outcome < 0)
            return;
        if (served_outcome != request_outcome)
            fail($sformatf("%s: %s of 0x%03h gave %s, expected %s", request_what,
                           request_write ? "write" : "read", request_address,
                           outcome_name(served_outcome), outcome_name(request_outcome)));
        else if (!request_write && (served_data & request_mask) !== (request_value & request_mask))
            fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                           request_what, request_address, served_data, request_value, request_mask));
    endtask

    initial begin : axi_master
        int cycles;
        int resets_seen;
        wait (bench_started);
        forever begin
            wait (request_count != served_count);
            axi_drive_point();
            resets_seen = axi_resets;
            served_data = '0;
            served_outcome = NOT_ACCEPTED;
            if (request_write) begin
                s_axi_awaddr = request_address;
                s_axi_wdata = request_data;
                s_axi_wstrb = request_strobe;
                s_axi_awvalid = 1'b1;
                s_axi_wvalid = 1'b1;
                s_axi_bready = 1'b1;
            end else begin
                s_axi_araddr = request_address;
                s_axi_arvalid = 1'b1;
                s_axi_rready = 1'b1;
            end

            // address phase
            cycles = 0;
            forever begin
                axi_sample_point();
                if (request_write ? (s_axi_awready && s_axi_wready) : s_axi_arready)
                    break;
                cycles++;
                if (cycles > 400)
                    break;
                axi_drive_point();
            end
            axi_drive_point();
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_arvalid = 1'b0;

            // response phase
            if (cycles <= 400) begin
                if (request_write && request_address == CTRL_ADDRESS && request_data == START)
                    accept_latency_cycles = cycles;
                if (verbose && request_write && request_address == CTRL_ADDRESS)
                    $display("CTRL write 0x%0h accepted after %0d axi_clk cycles at %0.3f ns", request_data, cycles + 1,
                             now_ns() - core_period_ns * 0.25);
                last_accept_ns = now_ns() - core_period_ns * 0.25;
                cycles = 0;
                forever begin
                    axi_sample_point();
                    if (request_write ? s_axi_bvalid : s_axi_rvalid) begin
                        served_outcome = int'(request_write ? s_axi_bresp : s_axi_rresp);
                        served_data = s_axi_rdata;
                        break;
                    end
                    if (axi_resets != resets_seen || !axi_aresetn) begin
                        served_outcome = DROPPED;
                        break;
                    end
                    cycles++;
                    if (cycles > 400) begin
                        served_outcome = NO_RESPONSE;
                        break;
                    end
                    axi_drive_point();
                end
                axi_drive_point();
            end
            s_axi_bready = 1'b0;
            s_axi_rready = 1'b0;
            judge_transfer();
            served_count = request_count;
        end
    end

    // AXI protocol monitor
    initial begin : axi_monitor
        bit   previous_bvalid;
        bit   previous_bready;
        bit   previous_rvalid;
        bit   previous_rready;
        logic [1:0]  previous_bresp;
        logic [1:0]  previous_rresp;
        logic [31:0] previous_rdata;
        int   writes_open;
        int   reads_open;
        int   axi_low_cycles;
        int   core_low_cycles;
        previous_bvalid = 1'b0;
        previous_bready = 1'b0;
        previous_rvalid = 1'b0;
        previous_rready = 1'b0;
        previous_bresp = '0;
        previous_rresp = '0;
        previous_rdata = '0;
        writes_open = 0;
        reads_open = 0;
        axi_low_cycles = 0;
        core_low_cycles = 0;
        wait (bench_started);
        forever begin
            axi_sample_point();
            axi_low_cycles = axi_aresetn ? 0 : axi_low_cycles + 1;
            core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;

            // outputs are judged only once a reset has acted
            if (!monitors_on) begin
                previous_bvalid = 1'b0;
                previous_rvalid = 1'b0;
                writes_open = 0;
                reads_open = 0;
                continue;
            end
            if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))
                fail("AXI control output or irq unknown after reset");
            if (axi_low_cycles > 3) begin
                writes_open = 0;
                reads_open = 0;
                if (s_axi_bvalid || s_axi_rvalid)
                    fail("response valid while axi_aresetn is held low");
                if (irq)
                    fail("irq high while axi_aresetn is held low");
            end
            if (core_low_cycles > 4 && irq)
                fail("irq high while core_rst_n is held low");

            if (s_axi_awready !== s_axi_wready)
                fail($sformatf("AWREADY %b and WREADY %b differ", s_axi_awready, s_axi_wready));
            if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
                if (axi_low_cycles > 3 || core_low_cycles > 3)
                    fail("write accepted while a reset is held low");
                writes_open++;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                if (axi_low_cycles > 3 || core_low_cycles > 3)
                    fail("read accepted while a reset is held low");
                reads_open++;
            end

            if (axi_aresetn && axi_low_cycles == 0) begin
                if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp != previous_bresp))
                    fail("BVALID or BRESP changed before BREADY");
                if (previous_rvalid && !previous_rready
                        && (!s_axi_rvalid || s_axi_rresp != previous_rresp || s_axi_rdata != previous_rdata))
                    fail("RVALID, RRESP or RDATA changed before RREADY");
                if (s_axi_bvalid && !previous_bvalid && writes_open == 0)
                    fail("BVALID without an accepted write");
                if (s_axi_rvalid && !previous_rvalid && reads_open == 0)
                    fail("RVALID without an accepted read");
                if (s_axi_bvalid && (s_axi_bresp == 2'b01 || s_axi_bresp == 2'b11))
                    fail($sformatf("BRESP %b is neither OKAY nor SLVERR", s_axi_bresp));
                if (s_axi_rvalid && (s_axi_rresp == 2'b01 || s_axi_rresp == 2'b11))
                    fail($sformatf("RRESP %b is neither OKAY nor SLVERR", s_axi_rresp));
                if (s_axi_rvalid && s_axi_rresp == 2'b10 && s_axi_rdata != 0)
                    fail($sformatf("read with SLVERR returned 0x%08h, not zero", s_axi_rdata));
            end
            if (s_axi_bvalid && s_axi_bready && writes_open > 0)
                writes_open--;
            if (s_axi_rvalid && s_axi_rready && reads_open > 0)
                reads_open--;

            previous_bvalid = s_axi_bvalid;
            previous_bready = s_axi_bready;
            previous_bresp = s_axi_bresp;
            previous_rvalid = s_axi_rvalid;
            previous_rready = s_axi_rready;
            previous_rresp = s_axi_rresp;
            previous_rdata = s_axi_rdata;
        end
    end

    // Record port: drives est_ready by the chosen mode and checks the valid/ready rules.
    initial begin : record_monitor
        bit   previous_valid;
        bit   previous_ready;
        logic [63:0] previous_data;
        int   low_cycles;
        int   waited;
        int   ready_delay;
        previous_valid = 1'b0;
        previous_ready = 1'b0;
        previous_data = '0;
        low_cycles = 0;
        waited = 0;
        ready_delay = 0;
        wait (bench_started);
        forever begin
            core_drive_point();
            if (ready_block)
                est_ready = 1'b0;
            else if (ready_mode == 0)
                est_ready = 1'b1;
            else if (previous_valid)
                est_ready = (waited >= ready_delay);
            else
                est_ready = random_next() % 2;

            #(core_period_ns * 0.5);
            low_cycles = core_rst_n ? 0 : low_cycles + 1;
            if (monitors_on && low_cycles > 3 && est_valid !== 1'b0)
                fail($sformatf("est_valid is %b while core_rst_n is held low", est_valid));
            if (monitors_on && core_rst_n && $isunknown(est_valid))
                fail("est_valid unknown after reset");

            if (monitors_on && core_rst_n && low_cycles == 0) begin
                if (previous_valid && previous_ready) begin
                    records_taken++;
                    last_taken_record = previous_data;
                    if (est_valid)
                        fail("est_valid stayed high in the cycle after the record was taken");
                end else if (previous_valid && !previous_ready) begin
                    if (!est_valid)
                        fail("est_valid fell before est_ready took the record");
                    else if (est_data !== previous_data)
                        fail($sformatf("est_data changed from %016h to %016h while waiting",
                                       previous_data, est_data));
                end
                if (est_valid && !previous_valid) begin
                    valid_rises++;
                    valid_rise_ns = now_ns();
                    waited = 0;
                    ready_delay = (ready_mode == 2) ? 200 + random_below(400)
                                                    : random_below(ready_delay_max + 1);
                end else if (est_valid) begin
                    waited++;
                end
            end
            previous_valid = (est_valid === 1'b1);
            previous_ready = est_ready;
            previous_data = est_data;
        end
    end

    // Case files
    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic load_case(input string name, input int base, input int rotation, output int slot);
        string directory;
        string lane_files [4];
        directory = {"tests/cases/", name, "/"};
        lane_files[0] = "lane_xi.hex";
        lane_files[1] = "lane_xq.hex";
        lane_files[2] = "lane_yi.hex";
        lane_files[3] = "lane_yq.hex";
        slot = -1;
        if (case_count >= CASE_SLOTS) begin
            fail("too many cases");
            return;
        end
        if (!file_exists({directory, "record.hex"})) begin
            if (base < 0)
                fail($sformatf("case %s is missing in tests/cases", name));
            return;
        end
        slot = case_count;
        case_count++;
        case_name[slot] = name;
        case_base[slot] = (base < 0) ? slot : base;
        case_rotation[slot] = rotation;
        for (int lane = 0; lane < 4; lane++) begin
            for (int n = 0; n < 128; n++)
                file_words[n] = 'x;
            $readmemh({directory, lane_files[lane]}, file_words);
            for (int n = 0; n < 128; n++) begin
                if ($isunknown(file_words[n]))
                    fail($sformatf("case %s: %s has no word %0d", name, lane_files[lane], n));
                case_lane[slot][lane][n] = file_words[n];
            end
        end
        for (int n = 0; n < 512; n++)
            file_pilot[n] = 'x;
        $readmemh({directory, "pilot.hex"}, file_pilot);
        for (int n = 0; n < 512; n++) begin
            if ($isunknown(file_pilot[n]))
                fail($sformatf("case %s: pilot.hex has no word %0d", name, n));
            case_pilot[slot][n] = file_pilot[n];
        end
        for (int n = 0; n < 64; n++)
            file_words[n] = 'x;
        $readmemh({directory, "peaks.hex"}, file_words);
        for (int n = 0; n < 64; n++) begin
            if ($isunknown(file_words[n]))
                fail($sformatf("case %s: peaks.hex has no word %0d", name, n));
            case_peaks[slot][n] = file_words[n];
        end
        file_record[0] = 'x;
        $readmemh({directory, "record.hex"}, file_record);
        if ($isunknown(file_record[0]))
            fail($sformatf("case %s: record.hex is empty", name));
        case_record[slot] = file_record[0];
    endtask

    function automatic bit rotation_invariant(input int slot, input int rotation);
        for (int lane = 0; lane < 4; lane++)
            for (int n = 0; n < 128; n++)
                if (case_lane[slot][lane][n] !== case_lane[slot][lane][(n + 32 * rotation) % 128])
                    return 1'b0;
        return 1'b1;
    endfunction

    // A case whose capture starts one pilot period late is a rotation of its lane words by 32.
    // Such a start is legal when the start command meets a strobe, so the expected peaks then
    // come from the model's rotated copy of the case, or from the case itself when its lanes
    // repeat every period.
    function automatic int expected_slot(input int slot, input int rotation);
        if (rotation == 0 || rotation_invariant(slot, rotation))
            return slot;
        for (int other = 0; other < case_count; other++)
            if (case_base[other] == slot && case_rotation[other] == rotation)
                return other;
        return -1;
    endfunction

    task automatic load_cases();
        string names [BASE_CASES];
        int slot;
        int variant;
        names[0] = "basic";
        names[1] = "skew";
        names[2] = "iqneg";
        names[3] = "noise";
        names[4] = "wrap";
        names[5] = "ties";
        names[6] = "saturate";
        names[7] = "disagree";
        names[8] = "echoes";
        names[9] = "faint";
        names[10] = "dead";
        names[11] = "loud";
        for (int index = 0; index < BASE_CASES; index++) begin
            load_case(names[index], -1, 0, slot);
            if (slot < 0)
                continue;
            for (int rotation = 1; rotation < 4; rotation++) begin
                if (rotation_invariant(slot, rotation))
                    continue;
                load_case($sformatf("%s_rot%0d", names[index], rotation), slot, rotation, variant);
                if (variant < 0)
                    continue;
                for (int lane = 0; lane < 4; lane++)
                    for (int n = 0; n < 128; n++)
                        if (case_lane[variant][lane][n] !== case_lane[slot][lane][(n + 32 * rotation) % 128]) begin
                            fail($sformatf("case %s is not %s rotated by %0d periods", case_name[variant],
                                           names[index], rotation));
                            n = 128;
                            lane = 4;
                        end
            end
        end
    endtask

    function automatic int find_case(input string name);
        for (int slot = 0; slot < case_count; slot++)
            if (case_name[slot] == name)
                return slot;
        return -1;
    endfunction

    task automatic show_lanes(input int slot);
        for (int lane = 0; lane < 4; lane++)
            for (int n = 0; n < 128; n++)
                lane_image[lane][n] = case_lane[slot][lane][n];
    endtask

    // Lane timing
    function automatic real lane_strobe_at(input int lane, input int period);
        return lane_strobe_ns[lane] + real'(period - lane_strobe_period[lane]) * 32.0 * lane_period_ns[lane];
    endfunction

    // over the lanes whose clock runs
    function automatic real earliest_strobe(input int period);
        real earliest;
        earliest = 1.0e12;
        for (int lane = 0; lane < 4; lane++)
            if (lane_running[lane] && lane_strobe_at(lane, period) < earliest)
                earliest = lane_strobe_at(lane, period);
        return earliest;
    endfunction

    function automatic real latest_strobe(input int period);
        real latest;
        latest = 0.0;
        for (int lane = 0; lane < 4; lane++)
            if (lane_running[lane] && lane_strobe_at(lane, period) > latest)
                latest = lane_strobe_at(lane, period);
        return latest;
    endfunction

    // Every lane strobes at its first rising edge at or after the base time plus its skew, so a
    // lane lands up to one lane cycle late and the requested skews stay a cycle inside S.
    task automatic align_lanes(input real skew_ns [4]);
        real base;
        int  period;
        base = now_ns() + 6.0;
        period = next_align_period;
        next_align_period += 1000;
        for (int lane = 0; lane < 4; lane++) begin
            lane_align_ns[lane] = base + skew_ns[lane];
            lane_align_period[lane] = period;
            lane_align_request[lane]++;
        end
        wait_until(base + STROBE_SKEW_NS + 4.0);
        for (int lane = 0; lane < 4; lane++)
            if (lane_running[lane] && lane_strobe_period[lane] != period)
                fail($sformatf("lane %0d did not take its alignment", lane));
    endtask

    function automatic real largest_skew(input int period);
        return latest_strobe(period) - earliest_strobe(period);
    endfunction

    // Resets
    task automatic core_reset_assert();
        core_rst_n = 1'b0;
        core_reset_fall_ns = now_ns();
        records_since_reset = 0;
        starts_since_reset = 0;
    endtask

    // Release at the chosen core edge: phase 0 is the core edge on which axi_clk rises.
    task automatic core_reset_release(input int phase);
        do
            core_drive_point();
        while ((phase == 0) != (axi_clk == 1'b1));
        #(core_period_ns * 0.05);
        core_rst_n = 1'b1;
        core_reset_rise_ns = now_ns();
    endtask

    task automatic core_reset(input int cycles, input int phase);
        core_drive_point();
        core_reset_assert();
        core_cycles(cycles - 1);
        core_reset_release(phase);
    endtask

    task automatic axi_reset_assert();
        axi_aresetn = 1'b0;
        axi_reset_fall_ns = now_ns();
        axi_resets++;
    endtask

    task automatic axi_reset(input int cycles);
        axi_drive_point();
        axi_reset_assert();
        axi_cycles(cycles);
        #(core_period_ns * 0.05);
        axi_aresetn = 1'b1;
        axi_reset_rise_ns = now_ns();
    endtask

    task automatic both_resets(input int phase);
        core_drive_point();
        core_reset_assert();
        axi_reset_assert();
        core_cycles(CORE_RESET_CYCLES - 1);
        core_reset_release(phase);
        axi_aresetn = 1'b1;
        axi_reset_rise_ns = now_ns();
    endtask

    // Acquisition
    int  acquisition_case = -1;
    int  acquisition_first = 0;
    int  acquisition_last = 0;
    int  acquisition_page = 0;
    real acquisition_start_ns = 0.0;
    real acquisition_phase_ns = 0.0;
    real end_seen_ns = 0.0;
    bit  irq_already_cleared = 1'b0;
    int  last_cycles = 0;
    int  acquisition_taken = 0;
    int  acquisition_rises = 0;

    // Candidate start strobes. A lane strobe more than 5 ns after the command is surely seen
    // after it, one more than 8 ns before it surely before it, and between the two either
    // start is legal. A suppressed lane has no event in that period at all.
    task automatic classify_start(input real command_ns, input bit [3:0] suppressed,
                                  input int suppressed_period [4], output int first, output int last);
        int  period;
        bit  earlier;
        bit  uncertain;
        real strobe;
        period = lane_strobe_period[0] - 2;
        while (latest_strobe(period) < command_ns - 8.0)
            period++;
        earlier = 1'b0;
        uncertain = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            strobe = lane_strobe_at(lane, period);
            if ((suppressed[lane] && suppressed_period[lane] == period) || strobe < command_ns - 8.0)
                earlier = 1'b1;
            else if (strobe <= command_ns + 5.0)
                uncertain = 1'b1;
        end
        first = period + 1;
        last = period + 1;
        if (earlier) begin
            first = period + 2;
            last = period + 2;
        end else if (uncertain) begin
            last = period + 2;
        end
    endtask

    // Aligns the lanes, then writes START so that it is accepted offset_ns after the earliest
    // strobe of a coming period, or where no strobe is near when offset_ns is negative. With
    // suppress_near, lanes whose strobe would race the command skip that one strobe, so the
    // start strobe is known and any case can be checked exactly.
    task automatic start_acquisition(input int slot, input real offset_ns, input int expected);
        int  outcome;
        int  period;
        real target;
        real issue;
        bit [3:0] suppressed;
        int suppressed_period [4];
        logic [31:0] status;
        show_lanes(slot);
        align_lanes(lane_skew_ns);
        period = lane_strobe_period[0] + 1;
        if (offset_ns < 0.0)
            target = latest_strobe(period) + 10.0;
        else
            target = earliest_strobe(period) + offset_ns;

        // The handshake edge comes accept_latency_cycles + 2 axi_clk cycles after the edge
        // that starts the write, so it lands up to one axi_clk cycle ahead of the target.
        issue = target - 2.0 * core_period_ns * real'(accept_latency_cycles + 2) - start_late_ns;
        while (target < now_ns() + 20.0) begin
            target += 32.0 * lane_period_ns[0];
            issue += 32.0 * lane_period_ns[0];
        end
        suppressed = '0;
        for (int lane = 0; lane < 4; lane++)
            suppressed_period[lane] = 0;
        if (suppress_near) begin
            wait_until(target - 16.0);
            for (int lane = 0; lane < 4; lane++)
                for (int candidate = period - 1; candidate <= period + 2; candidate++)
                    if (lane_strobe_at(lane, candidate) > target - 2.0 * core_period_ns - 11.0
                            && lane_strobe_at(lane, candidate) < target + 7.0) begin
                        suppressed[lane] = 1'b1;
                        suppressed_period[lane] = candidate;
                        lane_strobe_enable[lane] = 1'b0;
                    end
        end
        wait_until(issue - 2.0 * core_period_ns);
        @(posedge axi_clk);
        axi_write(CTRL_ADDRESS, START, 4'hf, outcome);
        if (suppressed != 0) begin
            wait_until(target + 9.0);
            for (int lane = 0; lane < 4; lane++)
                lane_strobe_enable[lane] = 1'b1;
        end
        if (outcome != expected) begin
            fail($sformatf("START gave %s, expected %s", outcome_name(outcome), outcome_name(expected)));
            return;
        end
        if (outcome != OKAY)
            return;
        acquisition_start_ns = last_accept_ns;
        if (last_accept_ns - target > -40.0 && last_accept_ns - target < 40.0
                && (last_accept_ns >= target || last_accept_ns < target - 2.0 * core_period_ns))
            start_late_ns += last_accept_ns - target + core_period_ns;
        acquisition_taken = records_taken;
        acquisition_rises = valid_rises;
        acquisition_phase_ns = last_accept_ns - earliest_strobe(period);
        while (acquisition_phase_ns >= 32.0 * lane_period_ns[0])
            acquisition_phase_ns -= 32.0 * lane_period_ns[0];
        while (acquisition_phase_ns < 0.0)
            acquisition_phase_ns += 32.0 * lane_period_ns[0];
        classify_start(last_accept_ns, suppressed, suppressed_period, acquisition_first, acquisition_last);
        data_epoch = acquisition_first;
        if (verbose) begin
            $display("START accepted at %0.3f ns, aimed at %0.3f ns: periods %0d to %0d, suppressed %04b, epoch %0d",
                     last_accept_ns, target, acquisition_first, acquisition_last, suppressed, data_epoch);
            for (int lane = 0; lane < 4; lane++)
                $display("  lane %0d strobes of period %0d to %0d at %0.3f %0.3f %0.3f ns", lane,
                         acquisition_first - 2, acquisition_first, lane_strobe_at(lane, acquisition_first - 2),
                         lane_strobe_at(lane, acquisition_first - 1), lane_strobe_at(lane, acquisition_first));
        end
        acquisition_case = slot;
        acquisition_page = starts_since_reset % 2;
        starts_since_reset++;
        read_register(STATUS_ADDRESS, status, "STATUS after START");
        if (!status[BUSY])
            fail($sformatf("STATUS 0x%08h after START is not busy", status));
        if (status[DONE] || status[TIMEOUT] || status[ALIGN_ERROR] || status[ABORTED])
            fail($sformatf("STATUS 0x%08h after START: bits 2 to 5 were not cleared", status));
        if (status[PAGE] != acquisition_page[0])
            fail($sformatf("STATUS page %0d after START, expected %0d", status[PAGE], acquisition_page));
    endtask

    // Waits for the end of the acquisition by irq when it is enabled, else by STATUS.
    task automatic wait_acquisition_end(input bit by_irq, input int limit_cycles,
                                        output logic [31:0] status);
        int cycles;
        int outcome;
        cycles = 0;
        status = '0;
        forever begin
            end_seen_ns = now_ns();
            if (by_irq) begin
                axi_sample_point();
                end_seen_ns = now_ns();
                if (irq === 1'b1)
                    break;
                axi_drive_point();
                cycles++;
            end else begin
                axi_read(STATUS_ADDRESS, status, outcome);
                if (outcome == OKAY && !status[BUSY])
                    break;
                cycles += 4;
                axi_cycles(12);
                cycles += 12;
            end
            if (cycles > limit_cycles) begin
                fail($sformatf("acquisition of case %s did not end within %0d axi_clk cycles",
                               case_name[acquisition_case], limit_cycles));
                return;
            end
        end
        read_register(STATUS_ADDRESS, status, "STATUS at the end");
    endtask

    function automatic logic [63:0] expected_record(input int slot, input int sequence_number);
        logic [63:0] record;
        record = case_record[slot];
        record[63:48] = 16'(sequence_number);
        return record;
    endfunction

    // Compares the taken record with each legal start strobe and returns the matching rotation.
    // Rotated cases can share their record, so a start that the capture timing names is the only
    // one compared.
    task automatic check_record(input logic [63:0] record, input string what, input int timed,
                                output int rotation);
        int slot;
        bit missing;
        logic [63:0] expected;
        rotation = -1;
        missing = 1'b0;
        for (int period = acquisition_first; period <= acquisition_last; period++) begin
            if (timed >= 0 && period - acquisition_first != timed)
                continue;
            slot = expected_slot(acquisition_case, period - acquisition_first);
            if (slot < 0) begin
                missing = 1'b1;
                continue;
            end
            if (record === expected_record(slot, records_since_reset)) begin
                rotation = period - acquisition_first;
                return;
            end
        end
        expected = expected_record(acquisition_case, records_since_reset);
        if (missing)
            fail($sformatf("%s: record %016h of case %s, expected %016h, or that of a start %0d period(s) later, which has no expected data in tests/cases",
                           what, record, case_name[acquisition_case], expected,
                           acquisition_last - acquisition_first));
        else
            fail($sformatf("%s: record %016h of case %s, expected %016h", what, record,
                           case_name[acquisition_case], expected));
    endtask

    // Capture of a start on the given period ends 128 lane cycles after its latest strobe. Control
    // sees the four done levels a few cycles later, and CYCLES counts from there to est_valid.
    function automatic real capture_end(input int period);
        real predicted;
        predicted = 0.0;
        for (int lane = 0; lane < 4; lane++)
            if (lane_strobe_at(lane, period) + 128.0 * lane_period_ns[lane] > predicted)
                predicted = lane_strobe_at(lane, period) + 128.0 * lane_period_ns[lane];
        return predicted;
    endfunction

    function automatic real capture_margin(input int period, input int cycles);
        return valid_rise_ns - real'(cycles) * core_period_ns - capture_end(period);
    endfunction

    // The strobe on which the capture started, estimated from the time the record was posted.
    task automatic report_start_strobe(input int cycles);
        real done_ns;
        real predicted;
        done_ns = valid_rise_ns - real'(cycles) * core_period_ns;
        for (int period = acquisition_first - 2; period <= acquisition_last + 2; period++) begin
            predicted = capture_end(period);
            $display("  start on period %0d (expected %0d to %0d) would end capture %0.1f ns before control saw it",
                     period, acquisition_first, acquisition_last, done_ns - predicted);
        end
    endtask

    task automatic check_peak_page(input int page, input int slot, input string what);
        logic [31:0] low;
        logic [31:0] high;
        int outcome;
        int mismatches;
        mismatches = 0;
        for (int n = 0; n < 64; n++) begin
            axi_read(PEAK_ADDRESS + 12'((page * 64 + n) * 8), low, outcome);
            if (outcome != OKAY)
                fail($sformatf("%s: peak read gave %s", what, outcome_name(outcome)));
            axi_read(PEAK_ADDRESS + 12'((page * 64 + n) * 8 + 4), high, outcome);
            if (outcome != OKAY)
                fail($sformatf("%s: peak read gave %s", what, outcome_name(outcome)));
            if ({high, low} !== case_peaks[slot][n]) begin
                mismatches++;
                if (mismatches <= 4)
                    fail($sformatf("%s: page %0d word %0d (window %0d rank %0d) is %016h, case %s expects %016h",
                                   what, page, n, n / 8, n % 8, {high, low}, case_name[slot],
                                   case_peaks[slot][n]));
            end
        end
        if (mismatches > 4)
            fail($sformatf("%s: %0d of 64 peak words differ", what, mismatches));
    endtask

    // Ends an acquisition that should post a record: STATUS, CYCLES, the record registers,
    // IRQ_STATUS and the record port. Returns the slot whose peaks the page must hold.
    task automatic finish_acquisition(input bit by_irq, input string what, output int peak_slot);
        logic [31:0] status;
        logic [31:0] value;
        logic [31:0] low;
        logic [31:0] high;
        int rotation;
        int timed;
        int cycles;
        bit margin_seen;
        peak_slot = -1;
        wait_acquisition_end(by_irq, 60000, status);
        if (status[BUSY] || !status[DONE] || status[TIMEOUT] || status[ALIGN_ERROR] || status[ABORTED]) begin
            fail($sformatf("%s: STATUS 0x%08h at the end, expected done alone", what, status));
            return;
        end
        records_since_reset++;
        if (!irq_already_cleared)
            read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS"});
        read_register(CYCLES_ADDRESS, value, what);
        cycles = int'(value[15:0]);
        if (value[31:16] != 0)
            fail($sformatf("%s: CYCLES 0x%08h has bits above 15", what, value));
        read_register(RECORD_LO_ADDRESS, low, what);
        read_register(RECORD_HI_ADDRESS, high, what);
        timed = -1;
        if (acquisition_first >= 0)
            for (int period = acquisition_first; period <= acquisition_last; period++)
                if (capture_margin(period, cycles) > 0.0 && capture_margin(period, cycles) < 12.0)
                    timed = period - acquisition_first;
        check_record({high, low}, {what, ": RECORD_LO and RECORD_HI"}, timed, rotation);
        if (!irq_already_cleared) begin
            write_expect(IRQ_STATUS_ADDRESS, 32'h0, 4'hf, OKAY, {what, ": IRQ_STATUS write of 0"});
            read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS after a write of 0"});
            write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
        end
        read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS after clear"});
        if (irq !== 1'b0)
            fail($sformatf("%s: irq still high after IRQ_STATUS was cleared", what));

        // record port
        for (int wait_cycles = 0; records_taken == acquisition_taken; wait_cycles++) begin
            axi_drive_point();
            if (wait_cycles > 4000) begin
                fail($sformatf("%s: the record was not taken on the record port", what));
                return;
            end
        end
        if (records_taken != acquisition_taken + 1 || valid_rises != acquisition_rises + 1)
            fail($sformatf("%s: %0d records taken and est_valid rose %0d times in one acquisition", what,
                           records_taken - acquisition_taken, valid_rises - acquisition_rises));
        if (last_taken_record !== {high, low})
            fail($sformatf("%s: record port gave %016h, RECORD_HI and RECORD_LO %016h", what,
                           last_taken_record, {high, low}));
        if (rotation >= 0) begin
            peak_slot = expected_slot(acquisition_case, rotation);
            if (rotation != 0)
                $display("%s: the capture started one pilot period later (legal here)", what);
        end
        if (verbose)
            report_start_strobe(cycles);
        if (acquisition_first >= 0) begin
            margin_seen = 1'b0;
            for (int period = acquisition_first; period <= acquisition_last; period++)
                if (capture_margin(period, cycles) > 0.0 && capture_margin(period, cycles) < 12.0)
                    margin_seen = 1'b1;
            if (!margin_seen)
                fail($sformatf("%s: est_valid rose at %0.3f ns with CYCLES %0d, which fits no capture from the strobe of period %0d%s",
                               what, valid_rise_ns, cycles, acquisition_first,
                               acquisition_last > acquisition_first ? " or the next" : ""));
        end
        last_cycles = cycles;
        completed_acquisitions++;
        if (cycles > acquisition_cycles_max)
            acquisition_cycles_max = cycles;
        $display("FIGURE acquisition_cycles %0d", cycles);
    endtask

    task automatic load_pilot(input int slot);
        int outcome;
        for (int bin = 0; bin < 512; bin++) begin
            axi_write(PILOT_ADDRESS + 12'(bin * 4), case_pilot[slot][bin], 4'hf, outcome);
            if (outcome != OKAY)
                fail($sformatf("pilot write of bin %0d gave %s", bin, outcome_name(outcome)));
        end
        loaded_pilot = slot;
    endtask

    task automatic check_pilot(input int slot, input string what);
        logic [31:0] value;
        int outcome;
        int mismatches;
        mismatches = 0;
        for (int bin = 0; bin < 512; bin++) begin
            axi_read(PILOT_ADDRESS + 12'(bin * 4), value, outcome);
            if (outcome != OKAY || value !== case_pilot[slot][bin]) begin
                mismatches++;
                if (mismatches <= 4)
                    fail($sformatf("%s: pilot bin %0d reads 0x%08h (%s), expected 0x%08h", what, bin,
                                   value, outcome_name(outcome), case_pilot[slot][bin]));
            end
        end
        if (mismatches > 4)
            fail($sformatf("%s: %0d of 512 pilot bins differ", what, mismatches));
    endtask

    task automatic ensure_pilot(input int slot);
        bit same;
        same = (loaded_pilot >= 0);
        if (same)
            for (int bin = 0; bin < 512; bin++)
                if (case_pilot[slot][bin] !== case_pilot[loaded_pilot][bin])
                    same = 1'b0;
        if (!same)
            load_pilot(slot);
    endtask

    // One whole acquisition of a case, checked against the model.
    task automatic acquire(input int slot, input real offset_ns, input string what);
        int peak_slot;
        ensure_pilot(slot);
        start_acquisition(slot, offset_ns, OKAY);
        finish_acquisition(irq_enabled, what, peak_slot);
        if (peak_slot >= 0)
            check_peak_page(acquisition_page, peak_slot, what);
    endtask

    task automatic enable_irq();
        write_expect(IRQ_ENABLE_ADDRESS, 32'h1, 4'hf, OKAY, "IRQ_ENABLE");
        irq_enabled = 1'b1;
    endtask

    // Reset and first checks of every run
    task automatic power_on();
        logic [31:0] value;
        core_reset_assert();
        axi_reset_assert();
        core_cycles(CORE_RESET_CYCLES + 4);
        core_reset_release(random_below(2));
        axi_aresetn = 1'b1;
        monitors_on = 1'b1;
        core_cycles(CORE_RELEASE_CYCLES + 2);
        read_register(ID_ADDRESS, value, "ID");
        if (value[31:16] != 16'h5054 || value[15:8] != 8'h01 || value[7:4] != 0)
            fail($sformatf("ID reads 0x%08h, expected 0x5054_01_0B", value));
        butterflies = int'(value[3:0]);
        if (butterflies != 1 && butterflies != 2)
            fail($sformatf("ID gives %0d butterflies, supported are 1 and 2", butterflies));
        $display("FIGURE butterflies %0d", butterflies);
    endtask

    // Sustained workload: every case back to back, each page read while the next acquisition
    // fills the other one, est_ready sometimes held back.
    task automatic test_workload();
        string order [14];
        int slot;
        int previous_slot;
        int previous_page;
        int peak_slot;
        order[0] = "basic";
        order[1] = "skew";
        order[2] = "iqneg";
        order[3] = "noise";
        order[4] = "noise";
        order[5] = "wrap";
        order[6] = "ties";
        order[7] = "echoes";
        order[8] = "saturate";
        order[9] = "faint";
        order[10] = "disagree";
        order[11] = "disagree";
        order[12] = "dead";
        order[13] = "loud";
        power_on();
        enable_irq();
        ready_mode = 1;
        ready_delay_max = 30;
        previous_slot = -1;
        previous_page = 0;
        for (int index = 0; index < 14; index++) begin
            slot = find_case(order[index]);
            if (slot < 0)
                continue;
            ready_mode = (index % 3 == 2) ? 2 : 1;
            randomize_skew(STROBE_SKEW_NS);
            ensure_pilot(slot);
            start_acquisition(slot, -1.0, OKAY);
            // The other page is read again and again while this acquisition writes its own, so
            // that reads meet the engine's writes at the single port.
            if (previous_slot >= 0)
                while (irq !== 1'b1 && failures == 0)
                    check_peak_page(previous_page, previous_slot, $sformatf("workload page of %s",
                                    case_name[case_base[previous_slot]]));
            finish_acquisition(1'b1, $sformatf("workload %0d (%s)", index, order[index]), peak_slot);
            previous_slot = peak_slot;
            previous_page = acquisition_page;
        end
        if (previous_slot >= 0)
            check_peak_page(previous_page, previous_slot, "workload last page");
    endtask

    task automatic randomize_skew(input real spread_ns);
        real requested;
        requested = spread_ns - core_period_ns * 1.01;
        if (requested < 0.0)
            requested = 0.0;
        for (int lane = 0; lane < 4; lane++)
            lane_skew_ns[lane] = real'(random_below(1001)) / 1000.0 * requested;
    endtask

    // Lanes 0 to 3 early or late by the largest skew; late holds one bit a lane.
    task automatic split_skew(input bit [3:0] late, input real spread_ns);
        for (int lane = 0; lane < 4; lane++)
            lane_skew_ns[lane] = late[lane] ? spread_ns - core_period_ns * 1.01 : 0.0;
    endtask

    // Peak reads of a complete page, at random gaps, around the list merge that ends each window,
    // where the engine writes the peak store. The merges are placed from the capture end and the
    // cycles a window takes. A read that meets the writes waits and must still return its word.
    int peak_reads_waited = 0;

    task automatic read_through_merges(input int page, input int slot, input string what);
        real from_ns;
        real to_ns;
        real latency [$];
        real quickest;
        logic [31:0] value;
        logic [63:0] expected;
        int outcome;
        int word;
        int half;
        for (int window = 0; window < 4; window++) begin
            from_ns = capture_end(acquisition_first) + real'((window + 1) * WINDOW_CYCLES - 100) * core_period_ns;
            to_ns = capture_end(acquisition_last) + real'((window + 1) * WINDOW_CYCLES + 150) * core_period_ns;
            wait_until(from_ns);
            while (now_ns() < to_ns) begin
                word = random_below(64);
                half = random_below(2);
                axi_read(PEAK_ADDRESS + 12'((page * 64 + word) * 8 + half * 4), value, outcome);
                latency.push_back(now_ns() - last_accept_ns);
                expected = case_peaks[slot][word];
                if (outcome != OKAY || value !== expected[32 * half +: 32])
                    fail($sformatf("%s: page %0d word %0d %s half read near window %0d's merge gave 0x%08h (%s), expected 0x%08h",
                                   what, page, word, half ? "high" : "low", window, value, outcome_name(outcome),
                                   expected[32 * half +: 32]));
                axi_cycles(random_below(4));
            end
        end

        // a read that waited takes at least one axi_clk cycle longer than the quickest
        quickest = 1.0e9;
        foreach (latency[n])
            if (latency[n] < quickest)
                quickest = latency[n];
        foreach (latency[n])
            if (latency[n] > quickest + 1.5 * core_period_ns)
                peak_reads_waited++;
    endtask

    // Start swept across the strobe period, lanes skewed by 0 and by S. With a case whose periods
    // differ, the racing strobes are skipped so that the start strobe is known; with a case that
    // repeats every period, the strobes race the command and either start must give its record.
    task automatic test_align();
        int points;
        int slot;
        int peak_slot;
        int previous_slot;
        int previous_page;
        bit [3:0] late;
        real offset;
        string what;
        points = 6;
        void'($value$plusargs("points=%d", points));
        power_on();
        enable_irq();
        ready_mode = 1;
        ready_delay_max = 4;
        previous_slot = -1;
        previous_page = 0;
        for (int part = 0; part < 2; part++) begin
            slot = find_case(part == 0 ? "noise" : "skew");
            if (part == 1 && expected_slot(find_case("noise"), 1) >= 0)
                slot = find_case("noise");
            if (slot < 0)
                continue;
            suppress_near = (part == 0);
            ensure_pilot(slot);
            for (int skew = 0; skew < 2; skew++) begin
                for (int point = 0; point < points; point++) begin
                    // one lane late, three late, or the X pair early and the Y pair late
                    late = 4'(1 << random_below(4));
                    if (point % 3 == 1)
                        late = ~late;
                    else if (point % 3 == 2)
                        late = 4'b1100;
                    if (skew == 0)
                        split_skew(4'b0000, 0.0);
                    else
                        split_skew(late, STROBE_SKEW_NS);
                    offset = (real'(point) + real'(random_below(100)) / 100.0) / real'(points)
                             * 32.0 * core_period_ns;
                    start_acquisition(slot, offset, OKAY);
                    what = $sformatf("%s, START %0.2f ns after the first strobe, spread %0.2f ns, %s", case_name[slot],
                                     acquisition_phase_ns, largest_skew(lane_strobe_period[0]),
                                     suppress_near ? "racing strobes skipped" : "strobes racing");
                    if (previous_slot >= 0)
                        read_through_merges(previous_page, previous_slot, what);
                    finish_acquisition(1'b1, what, peak_slot);
                    if (peak_slot >= 0)
                        check_peak_page(acquisition_page, peak_slot, what);
                    previous_slot = peak_slot;
                    previous_page = acquisition_page;
                end
            end
        end
        suppress_near = 1'b0;
        $display("peak reads that waited for the engine: %0d", peak_reads_waited);
        if (peak_reads_waited == 0)
            fail("no peak read met the engine's writes to the peak store");
    endtask

    task automatic expect_running(input logic [3:0] running, input int limit_cycles, input string what);
        logic [31:0] status;
        int outcome;
        for (int cycles = 0; cycles < limit_cycles; cycles += 8) begin
            axi_read(STATUS_ADDRESS, status, outcome);
            if (outcome == OKAY && status[11:8] == running)
                return;
            axi_cycles(4);
        end
        fail($sformatf("%s: STATUS running is %04b, expected %04b", what, status[11:8], running));
    endtask

    // Lane clock stopped through a core reset, then restarted, first before START and then
    // after it, at the moment the other lanes' strobes are live.
    task automatic test_lane_stop();
        int slot;
        int peak_slot;
        int period;
        real restart;
        logic [31:0] status;
        power_on();
        enable_irq();
        ready_mode = 0;
        slot = find_case("noise");
        if (slot < 0)
            return;
        expect_running(4'b1111, 200, "after the first reset");
        randomize_skew(STROBE_SKEW_NS);
        acquire(slot, -1.0, "before the lane stop");

        for (int round = 0; round < 2; round++) begin
            // stop YQ, reset the core, restart
            lane_running[3] = 1'b0;
            core_cycles(40);
            core_reset(CORE_RESET_CYCLES, round);
            expect_running(4'b0111, 200, "lane YQ stopped through the core reset");
            read_expect(STATUS_ADDRESS, 32'h0, 32'h3f, OKAY, "STATUS after the core reset");
            core_cycles(100 + random_below(60));
            if (round == 0) begin
                lane_phase_ns[3] = real'(random_below(1000)) / 1000.0 * lane_period_ns[3];
                lane_running[3] = 1'b1;
                expect_running(4'b1111, 400, "lane YQ restarted");
                randomize_skew(STROBE_SKEW_NS);
                acquire(slot, -1.0, "lane YQ restarted before START");
            end else begin
                // START while YQ is stopped; YQ returns just after the other lanes' strobes of
                // the next period and skips its first strobe, so the first set that can count
                // all four lanes is two periods on.
                show_lanes(slot);
                ensure_pilot(slot);
                split_skew(4'b0000, 0.0);
                align_lanes(lane_skew_ns);
                period = lane_strobe_period[0] + 1;
                wait_until(latest_strobe(period - 1) + 12.0);
                acquisition_taken = records_taken;
                acquisition_rises = valid_rises;
                write_expect(CTRL_ADDRESS, START, 4'hf, OKAY, "START with lane YQ stopped");
                acquisition_case = slot;
                acquisition_page = starts_since_reset % 2;
                starts_since_reset++;
                restart = latest_strobe(period) + 0.5;
                acquisition_first = period + 3;
                acquisition_last = period + 3;
                data_epoch = acquisition_first;
                lane_align_ns[3] = lane_strobe_at(0, period + 1);
                lane_align_period[3] = period + 1;
                lane_align_request[3]++;
                wait_until(restart);
                lane_phase_ns[3] = 0.1;
                lane_strobe_enable[3] = 1'b0;
                lane_running[3] = 1'b1;
                wait_until(lane_strobe_at(0, period + 1) + 4.0);
                lane_strobe_enable[3] = 1'b1;
                if (verbose) begin
                    $display("lane YQ restarted at %0.3f ns, START at %0.3f ns, start expected on period %0d",
                             restart, last_accept_ns, acquisition_first);
                    for (int q = period - 1; q <= period + 4; q++)
                        $display("  period %0d: lane strobes at %0.3f %0.3f %0.3f %0.3f ns", q, lane_strobe_at(0, q),
                                 lane_strobe_at(1, q), lane_strobe_at(2, q), lane_strobe_at(3, q));
                    $display("  lane YQ last strobe %0.3f ns period %0d", lane_strobe_ns[3], lane_strobe_period[3]);
                end
                finish_acquisition(1'b1, "lane YQ restarted after START", peak_slot);
                if (peak_slot >= 0)
                    check_peak_page(acquisition_page, peak_slot, "lane YQ restarted after START");
                expect_running(4'b1111, 100, "lane YQ restarted after START");
            end
        end
    endtask

    // Missing lane clock and missing strobe: timeout error, no record, irq.
    task automatic expect_timeout(input string what);
        logic [31:0] status;
        int rises;
        real started;
        real ended;
        rises = valid_rises;
        started = acquisition_start_ns;
        wait_acquisition_end(1'b1, 4000, status);
        ended = end_seen_ns;
        if (status[BUSY] || status[DONE] || !status[TIMEOUT] || status[ALIGN_ERROR] || status[ABORTED])
            fail($sformatf("%s: STATUS 0x%08h, expected timeout alone", what, status));
        if (ended - started < real'(CAPTURE_TIMEOUT_CYCLES) * core_period_ns)
            fail($sformatf("%s: timeout after %0.1f ns, before 2,048 core_clk cycles", what, ended - started));
        if (ended - started > real'(CAPTURE_TIMEOUT_CYCLES + 40) * core_period_ns)
            fail($sformatf("%s: timeout after %0.1f ns, well after 2,048 core_clk cycles", what, ended - started));
        read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS"});
        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
        core_cycles(200);
        if (valid_rises != rises || est_valid)
            fail($sformatf("%s: a record was posted", what));
    endtask

    task automatic start_plain(input int slot);
        int outcome;
        logic [31:0] status;
        show_lanes(slot);
        align_lanes(lane_skew_ns);
        axi_write(CTRL_ADDRESS, START, 4'hf, outcome);
        if (outcome != OKAY)
            fail($sformatf("START gave %s", outcome_name(outcome)));
        acquisition_start_ns = last_accept_ns;
        acquisition_taken = records_taken;
        acquisition_rises = valid_rises;
        acquisition_first = -1;
        acquisition_last = -1;
        acquisition_case = slot;
        acquisition_page = starts_since_reset % 2;
        starts_since_reset++;
    endtask

    task automatic expect_abort(input string what, input int rises);
        logic [31:0] status;
        read_register(STATUS_ADDRESS, status, what);
        if (status[BUSY] || status[DONE] || status[TIMEOUT] || status[ALIGN_ERROR] || !status[ABORTED])
            fail($sformatf("%s: STATUS 0x%08h, expected aborted alone", what, status));
        read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS"});
        core_cycles(300);
        if (valid_rises != rises || est_valid || irq)
            fail($sformatf("%s: a record or irq followed the abort", what));
    endtask

    task automatic test_errors();
        int slot;
        int rises;
        int peak_slot;
        real lasting;
        real due;
        real aborted_at;
        logic [31:0] status;
        logic [31:0] earlier;
        logic [31:0] after;
        power_on();
        enable_irq();
        ready_mode = 0;
        slot = find_case("wrap");
        if (slot < 0)
            return;
        randomize_skew(STROBE_SKEW_NS);
        ensure_pilot(slot);

        // missing lane clock
        lane_running[1] = 1'b0;
        core_cycles(20);
        start_plain(slot);
        expect_timeout("lane XQ clock stopped");
        lane_running[1] = 1'b1;

        // missing strobe
        lane_strobe_enable[2] = 1'b0;
        lane_skew_ns[2] = 0.0;
        start_plain(slot);
        lane_strobe_enable[2] = 1'b0;
        expect_timeout("lane YI strobe missing");
        lane_strobe_enable[2] = 1'b1;

        // the next acquisition is right
        acquire(slot, -1.0, "after the timeouts");

        // one lane misses the start strobe and starts a period late: alignment error
        rises = valid_rises;
        start_acquisition(slot, -1.0, OKAY);
        wait_until(lane_strobe_at(2, acquisition_first) - 2.0);
        lane_strobe_enable[2] = 1'b0;
        wait_until(lane_strobe_at(2, acquisition_first) + 2.0);
        lane_strobe_enable[2] = 1'b1;
        wait_acquisition_end(1'b1, 4000, status);
        if (status[BUSY] || status[DONE] || status[TIMEOUT] || !status[ALIGN_ERROR] || status[ABORTED])
            fail($sformatf("lane YI started a period late: STATUS 0x%08h, expected align_error alone", status));
        read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, "IRQ_STATUS after the alignment error");
        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, "IRQ_STATUS clear");
        core_cycles(200);
        if (valid_rises != rises || est_valid)
            fail("a record was posted after the alignment error");
        acquire(slot, -1.0, "after the alignment error");

        // ABORT near the end either ends the acquisition or, once the estimator computes, is
        // ignored and the record is posted. The record comes a fixed time after the capture ends.
        lasting = real'(last_cycles) * core_period_ns + capture_margin(acquisition_first, last_cycles);
        for (int round = 0; round < 3; round++) begin
            rises = valid_rises;
            start_acquisition(slot, -1.0, OKAY);
            due = valid_rise_ns - capture_margin(acquisition_first, 0) + lasting;
            wait_until(due - real'(3 + (round == 0 ? random_below(8) : round * 60 + random_below(60))) * core_period_ns);
            write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, "ABORT near the end");
            aborted_at = last_accept_ns;
            axi_cycles(4);
            read_register(STATUS_ADDRESS, status, "STATUS after ABORT near the end");
            if (verbose)
                $display("ABORT %0.1f core_clk cycles before the record is due: STATUS 0x%08h",
                         (due - aborted_at) / core_period_ns, status);
            if (status[ABORTED]) begin
                expect_abort("ABORT near the end", rises);
            end else begin
                finish_acquisition(1'b1, "ABORT near the end, ignored", peak_slot);
                if (verbose)
                    $display("record posted %0.1f core_clk cycles after it was due", (valid_rise_ns - due) / core_period_ns);
                if (peak_slot >= 0)
                    check_peak_page(acquisition_page, peak_slot, "ABORT near the end, ignored");
            end
        end

        // ABORT during capture alignment and during the transform
        for (int when = 0; when < 3; when++) begin
            rises = valid_rises;
            start_plain(slot);
            core_cycles(when == 0 ? 2 : (when == 1 ? 300 : 6000));
            write_expect(CTRL_ADDRESS, when == 2 ? (START | ABORT) : ABORT, 4'hf, OKAY, "ABORT");
            expect_abort($sformatf("ABORT %0d", when), rises);
        end

        // ABORT, and START with ABORT, while idle
        read_register(STATUS_ADDRESS, earlier, "STATUS idle");
        write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, "ABORT while idle");
        write_expect(CTRL_ADDRESS, START | ABORT, 4'hf, OKAY, "START and ABORT while idle");
        core_cycles(20);
        read_register(STATUS_ADDRESS, after, "STATUS idle");
        if (after[7:0] != earlier[7:0])
            fail($sformatf("ABORT while idle changed STATUS from 0x%08h to 0x%08h", earlier, after));

        // capture ending on the timeout
        lanes_at_core_rate();
        timeout_boundary();
        acquire(slot, -1.0, "after the capture timeout boundary");
    endtask

    // The lanes stop and start again at exactly the core_clk rate, each at its own fixed phase to
    // the core_clk edges, so that every START meets the same lane timing.
    task automatic lanes_at_core_rate();
        for (int lane = 0; lane < 4; lane++)
            lane_running[lane] = 1'b0;
        core_cycles(4);
        @(posedge core_clk);
        for (int lane = 0; lane < 4; lane++) begin
            lane_period_ns[lane] = core_period_ns;
            lane_phase_ns[lane] = (0.15 + 0.2 * real'(lane)) * core_period_ns;
            lane_running[lane] = 1'b1;
        end
        core_cycles(20);
    endtask

    // One START with the strobes held back until a single aligned strobe offset_cycles after the
    // command. Returns 1 when the acquisition ended in a timeout and 0 when it was still running,
    // which ABORT then ends. Both are legal near the timeout, but each must be consistent: a
    // timeout sets IRQ_STATUS and posts no record, and a running acquisition keeps IRQ_STATUS clear.
    task automatic capture_near_timeout(input int offset_cycles, output bit timed_out);
        real aligned;
        int rises;
        int outcome;
        logic [31:0] status;
        logic [31:0] value;
        string what;
        what = $sformatf("strobe %0d core_clk cycles after START", offset_cycles);
        rises = valid_rises;
        for (int lane = 0; lane < 4; lane++)
            lane_strobe_enable[lane] = 1'b0;
        axi_write(CTRL_ADDRESS, START, 4'hf, outcome);
        if (outcome != OKAY)
            fail($sformatf("%s: START gave %s", what, outcome_name(outcome)));
        acquisition_start_ns = last_accept_ns;
        starts_since_reset++;

        // The strobe decision is made a quarter lane cycle ahead of its edge, and no lane edge
        // lies within a quarter cycle before the aligned time, so only the aligned strobe is seen.
        aligned = acquisition_start_ns + real'(offset_cycles) * core_period_ns;
        for (int lane = 0; lane < 4; lane++) begin
            lane_align_ns[lane] = aligned;
            lane_align_period[lane] = next_align_period;
            lane_align_request[lane]++;
        end
        next_align_period += 1000;
        wait_until(aligned - 0.3 * core_period_ns);
        for (int lane = 0; lane < 4; lane++)
            lane_strobe_enable[lane] = 1'b1;

        wait_until(acquisition_start_ns + real'(CAPTURE_TIMEOUT_CYCLES + 80) * core_period_ns);
        read_register(STATUS_ADDRESS, status, what);
        read_register(IRQ_STATUS_ADDRESS, value, what);
        timed_out = !status[BUSY];
        if (timed_out) begin
            if (status[DONE] || !status[TIMEOUT] || status[ALIGN_ERROR] || status[ABORTED])
                fail($sformatf("%s: STATUS 0x%08h, expected timeout alone", what, status));
            if (value != 1)
                fail($sformatf("%s: IRQ_STATUS 0x%08h after the timeout", what, value));
            write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
        end else begin
            if (value != 0 || irq !== 1'b0)
                fail($sformatf("%s: IRQ_STATUS 0x%08h and irq %b while the acquisition runs on", what, value, irq));
            write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, {what, ": ABORT"});
            expect_abort(what, rises);
        end
        if (valid_rises != rises)
            fail($sformatf("%s: a record was posted", what));
    endtask

    // Capture done in the very cycle in which the timeout falls due. One lane cycle more or less
    // between START and the strobe moves the capture end by exactly one core cycle, so the search
    // steps the strobe until one step ends in time and the next times out.
    task automatic timeout_boundary();
        int offset;
        bit timed_out;
        bit outcomes [int];
        bit met;
        offset = CAPTURE_TIMEOUT_CYCLES - 164;
        met = 1'b0;
        for (int probe = 0; probe < 12 && !met; probe++) begin
            capture_near_timeout(offset, timed_out);
            outcomes[offset] = timed_out;
            if (verbose)
                $display("strobe %0d core_clk cycles after START: %s", offset, timed_out ? "timeout" : "in time");
            met = timed_out ? (outcomes.exists(offset - 1) && !outcomes[offset - 1])
                            : (outcomes.exists(offset + 1) && outcomes[offset + 1]);
            offset += timed_out ? -1 : 1;
        end
        if (!met)
            fail("no strobe placed the capture end on the timeout");
    endtask

    // A write and a read presented in the same cycle: the write goes first, so the read returns
    // what it wrote. Driven here while the master process is idle.
    task automatic write_and_read_together(input logic [11:0] address, input logic [31:0] value);
        real write_accepted;
        real read_accepted;
        bit  write_done;
        bit  read_done;
        write_accepted = 0.0;
        read_accepted = 0.0;
        write_done = 1'b0;
        read_done = 1'b0;
        axi_drive_point();
        s_axi_awaddr = address;
        s_axi_wdata = value;
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        for (int cycles = 0; cycles < 200 && !(write_done && read_done); cycles++) begin
            axi_sample_point();
            if (s_axi_awvalid && s_axi_awready && s_axi_wready)
                write_accepted = now_ns();
            if (s_axi_arvalid && s_axi_arready)
                read_accepted = now_ns();
            if (s_axi_bvalid && s_axi_bready) begin
                write_done = 1'b1;
                if (s_axi_bresp != 2'b00)
                    fail($sformatf("write with a read beside it gave BRESP %b", s_axi_bresp));
            end
            if (s_axi_rvalid && s_axi_rready) begin
                read_done = 1'b1;
                if (s_axi_rresp != 2'b00 || s_axi_rdata != value)
                    fail($sformatf("read beside a write of 0x%08h to 0x%03h returned 0x%08h, RRESP %b",
                                   value, address, s_axi_rdata, s_axi_rresp));
            end
            axi_drive_point();
            if (write_accepted > 0.0) begin
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
            end
            if (read_accepted > 0.0)
                s_axi_arvalid = 1'b0;
            if (write_done)
                s_axi_bready = 1'b0;
            if (read_done)
                s_axi_rready = 1'b0;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        if (!write_done || !read_done)
            fail("a write and a read presented together did not both complete");
        else if (!(write_accepted < read_accepted))
            fail("of a write and a read presented together, the write was not accepted first");
    endtask

    // Off the word grid: every register at each byte offset, with writes that would change
    // IRQ_ENABLE or start an acquisition if they were taken.
    task automatic unaligned_registers(input string what);
        logic [31:0] status;
        logic [31:0] irq_enable;
        logic [31:0] after;
        read_register(STATUS_ADDRESS, status, what);
        read_register(IRQ_ENABLE_ADDRESS, irq_enable, what);
        for (int offset = 1; offset < 4; offset++) begin
            for (int address = 0; address < 12'h020; address += 4) begin
                read_expect(12'(address + offset), 32'h0, 32'hffff_ffff, SLVERR,
                            {what, ": unaligned register read"});
                write_expect(12'(address + offset), 32'hffff_ffff, 4'hf, SLVERR,
                             {what, ": unaligned register write"});
            end
            write_expect(IRQ_ENABLE_ADDRESS + 12'(offset), ~irq_enable, 4'hf, SLVERR,
                         {what, ": unaligned IRQ_ENABLE write"});
            write_expect(CTRL_ADDRESS + 12'(offset), START, 4'hf, SLVERR, {what, ": unaligned START"});
            read_expect(12'h020 + 12'(random_below(248) * 4 + offset), 32'h0, 32'hffff_ffff, SLVERR,
                        {what, ": unaligned unmapped read"});
        end
        read_expect(IRQ_ENABLE_ADDRESS, irq_enable, 32'hffff_ffff, OKAY,
                    {what, ": IRQ_ENABLE after unaligned writes"});
        read_expect(CTRL_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, {what, ": CTRL after unaligned writes"});
        read_register(STATUS_ADDRESS, after, what);
        if (after[7:0] != status[7:0])
            fail($sformatf("%s: unaligned writes changed STATUS from 0x%08h to 0x%08h", what, status, after));
    endtask

    task automatic unaligned_peaks(input string what);
        int word;
        for (int n = 0; n < 12; n++) begin
            word = (n < 3) ? 0 : (n < 6) ? 255 : random_below(256);
            read_expect(PEAK_ADDRESS + 12'(word * 4 + 1 + n % 3), 32'h0, 32'hffff_ffff, SLVERR,
                        {what, ": unaligned peak read"});
            write_expect(PEAK_ADDRESS + 12'(word * 4 + 1 + n % 3), 32'hffff_ffff, 4'hf, SLVERR,
                         {what, ": unaligned peak write"});
        end
    endtask

    // Both bins of the store word are read back after each refused write.
    task automatic unaligned_pilot(input int slot);
        int bin;
        logic [11:0] address;
        for (int n = 0; n < 12; n++) begin
            bin = (n < 3) ? 0 : (n < 6) ? 511 : random_below(512);
            address = PILOT_ADDRESS + 12'(bin * 4 + 1 + n % 3);
            write_expect(address, ~case_pilot[slot][bin], 4'hf, SLVERR, "unaligned pilot write");
            read_expect(address, 32'h0, 32'hffff_ffff, SLVERR, "unaligned pilot read");
            read_expect(PILOT_ADDRESS + 12'(bin * 4), case_pilot[slot][bin], 32'hffff_ffff, OKAY,
                        $sformatf("pilot bin %0d after an unaligned write", bin));
            read_expect(PILOT_ADDRESS + 12'((bin ^ 256) * 4), case_pilot[slot][bin ^ 256], 32'hffff_ffff,
                        OKAY, $sformatf("pilot bin %0d beside an unaligned write", bin ^ 256));
        end
    endtask

    // Every register and region
    task automatic test_registers();
        int slot;
        int first_slot;
        int peak_slot;
        int first_page;
        logic [31:0] value;
        logic [31:0] status;
        power_on();
        ready_mode = 0;

        read_expect(ID_ADDRESS, 32'h5054_0100, 32'hffff_fff0, OKAY, "ID");
        write_expect(ID_ADDRESS, 32'h0, 4'hf, SLVERR, "ID is read-only");
        read_expect(CTRL_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "CTRL reads as 0");
        read_expect(STATUS_ADDRESS, 32'h0, 32'hffff_f0bf, OKAY, "STATUS after reset");
        write_expect(STATUS_ADDRESS, 32'hffff_ffff, 4'hf, SLVERR, "STATUS is read-only");
        read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "IRQ_STATUS after reset");
        read_expect(IRQ_ENABLE_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "IRQ_ENABLE after reset");
        write_expect(IRQ_ENABLE_ADDRESS, 32'hffff_ffff, 4'h0, OKAY, "IRQ_ENABLE with no strobe");
        read_expect(IRQ_ENABLE_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, "IRQ_ENABLE acts on the whole word");
        write_expect(IRQ_ENABLE_ADDRESS, 32'h0, 4'hf, OKAY, "IRQ_ENABLE");
        read_expect(IRQ_ENABLE_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "IRQ_ENABLE cleared");
        write_and_read_together(IRQ_ENABLE_ADDRESS, 32'h1);
        write_and_read_together(IRQ_ENABLE_ADDRESS, 32'h0);
        write_and_read_together(PILOT_ADDRESS + 12'h1f0, 32'h1234_5678);
        write_expect(CYCLES_ADDRESS, 32'h0, 4'hf, SLVERR, "CYCLES is read-only");
        write_expect(RECORD_LO_ADDRESS, 32'h0, 4'hf, SLVERR, "RECORD_LO is read-only");
        write_expect(RECORD_HI_ADDRESS, 32'h0, 4'hf, SLVERR, "RECORD_HI is read-only");
        for (int address = 12'h020; address < 12'h400; address += 4) begin
            read_expect(12'(address), 32'h0, 32'hffff_ffff, SLVERR, "unmapped");
            write_expect(12'(address), 32'hffff_ffff, 4'hf, SLVERR, "unmapped");
        end
        for (int n = 0; n < 16; n++)
            write_expect(PEAK_ADDRESS + 12'(random_below(256) * 4), 32'h0, 4'hf, SLVERR, "PEAK is read-only");
        read_expect(STATUS_ADDRESS, 32'h0, 32'hffff_f0bf, OKAY, "STATUS after the refused writes");

        // unaligned while idle after reset
        unaligned_registers("after reset");
        unaligned_peaks("after reset");

        // two acquisitions fill both pages, then both are read
        enable_irq();
        first_slot = find_case("iqneg");
        slot = find_case("ties");
        if (first_slot < 0 || slot < 0)
            return;
        randomize_skew(STROBE_SKEW_NS);
        ensure_pilot(first_slot);
        unaligned_pilot(first_slot);
        start_acquisition(first_slot, -1.0, OKAY);

        // unaligned clears leave IRQ_STATUS set
        wait_acquisition_end(1'b1, 60000, status);
        for (int offset = 1; offset < 4; offset++)
            write_expect(IRQ_STATUS_ADDRESS + 12'(offset), 32'hffff_ffff, 4'hf, SLVERR,
                         "unaligned IRQ_STATUS clear");
        if (irq !== 1'b1)
            fail("irq fell after unaligned IRQ_STATUS writes");
        finish_acquisition(1'b0, "first page", peak_slot);
        first_slot = peak_slot;
        first_page = acquisition_page;
        unaligned_registers("after a record");
        unaligned_peaks("after a record");
        read_expect(STATUS_ADDRESS, 32'h4, 32'hffff_f0bf, OKAY, "STATUS after a record");
        read_register(CYCLES_ADDRESS, value, "CYCLES");
        ensure_pilot(slot);
        randomize_skew(STROBE_SKEW_NS);
        start_acquisition(slot, -1.0, OKAY);

        // unaligned ABORT leaves the acquisition running
        for (int offset = 1; offset < 4; offset++)
            write_expect(CTRL_ADDRESS + 12'(offset), ABORT, 4'hf, SLVERR, "unaligned ABORT");
        read_expect(STATUS_ADDRESS, 32'h1, 32'h0000_003f, OKAY, "STATUS after unaligned ABORT");
        finish_acquisition(1'b1, "second page", peak_slot);
        if (first_page == acquisition_page)
            fail("two acquisitions used the same peak store page");
        if (first_slot >= 0)
            check_peak_page(first_page, first_slot, "page of the first acquisition");
        if (peak_slot >= 0)
            check_peak_page(acquisition_page, peak_slot, "page of the second acquisition");
        read_expect(STATUS_ADDRESS, 32'h4 | (32'(acquisition_page) << PAGE), 32'hffff_f0ff, OKAY,
                    "STATUS after the second record");
        read_expect(CTRL_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "CTRL reads as 0 after START");
    endtask

    // Pilot store: natural order load and read back, byte strobes, access during an acquisition;
    // START while busy and while a record waits.
    task automatic test_pilot();
        int slot;
        int peak_slot;
        int bin;
        int outcome;
        logic [31:0] value;
        logic [31:0] merged;
        logic [31:0] earlier;
        logic [31:0] after;
        logic [3:0]  strobe;
        logic [63:0] held;
        power_on();
        enable_irq();
        ready_mode = 0;
        slot = find_case("skew");
        if (slot < 0)
            return;
        load_pilot(slot);
        check_pilot(slot, "natural order load");

        // byte strobes, on both bins of a store word
        for (int n = 0; n < 24; n++) begin
            bin = (n < 8) ? n * 64 + random_below(64) : random_below(512);
            strobe = 4'(n < 16 ? n : random_below(16));
            value = random_next();
            merged = case_pilot[slot][bin];
            for (int b = 0; b < 4; b++)
                if (strobe[b])
                    merged[8 * b +: 8] = value[8 * b +: 8];
            write_expect(PILOT_ADDRESS + 12'(bin * 4), value, strobe, OKAY, "pilot byte strobes");
            read_expect(PILOT_ADDRESS + 12'(bin * 4), merged, 32'hffff_ffff, OKAY,
                        $sformatf("pilot bin %0d after WSTRB %04b", bin, strobe));
            read_expect(PILOT_ADDRESS + 12'((bin ^ 256) * 4), case_pilot[slot][bin ^ 256], 32'hffff_ffff,
                        OKAY, $sformatf("pilot bin %0d beside the write of bin %0d", bin ^ 256, bin));
            write_expect(PILOT_ADDRESS + 12'(bin * 4), case_pilot[slot][bin], 4'hf, OKAY, "pilot restore");
        end
        check_pilot(slot, "after the byte strobe writes");

        // pilot write and read during an acquisition, START while busy
        randomize_skew(STROBE_SKEW_NS);
        start_acquisition(slot, -1.0, OKAY);
        core_cycles(500);
        for (int n = 0; n < 6; n++) begin
            bin = random_below(512);
            write_expect(PILOT_ADDRESS + 12'(bin * 4), ~case_pilot[slot][bin], 4'hf, SLVERR, "pilot write while busy");
            read_expect(PILOT_ADDRESS + 12'(bin * 4), 32'h0, 32'hffff_ffff, SLVERR, "pilot read while busy");
        end
        read_register(STATUS_ADDRESS, earlier, "STATUS while busy");
        write_expect(CTRL_ADDRESS, START, 4'hf, SLVERR, "START while busy");
        read_register(STATUS_ADDRESS, after, "STATUS while busy");
        if (after[7:0] != earlier[7:0])
            fail($sformatf("START while busy changed STATUS from 0x%08h to 0x%08h", earlier, after));
        core_cycles(4000);
        for (int n = 0; n < 4; n++) begin
            bin = random_below(512);
            write_expect(PILOT_ADDRESS + 12'(bin * 4), 32'h0, 4'hf, SLVERR, "pilot write late in the acquisition");
        end

        // the record waits while est_ready is held low
        ready_block = 1'b1;
        finish_acquisition_held(slot);
        check_pilot(slot, "after the refused pilot writes");
    endtask

    // Ends the acquisition with est_ready held low, then tries START while the record waits.
    task automatic finish_acquisition_held(input int slot);
        logic [31:0] status;
        logic [31:0] after;
        logic [63:0] held;
        int peak_slot;
        wait_acquisition_end(1'b1, 60000, status);
        if (!status[RECORD_WAITING] || !status[DONE] || status[BUSY])
            fail($sformatf("STATUS 0x%08h with the record held, expected done and record_waiting", status));
        if (est_valid !== 1'b1)
            fail("est_valid low while the record waits");
        held = est_data;
        write_expect(CTRL_ADDRESS, START, 4'hf, SLVERR, "START while a record waits");
        core_cycles(2000);
        read_register(STATUS_ADDRESS, after, "STATUS while the record waits");
        if (after[7:0] != status[7:0])
            fail($sformatf("START while a record waits changed STATUS from 0x%08h to 0x%08h", status, after));
        if (est_valid !== 1'b1 || est_data !== held)
            fail("the waiting record changed");
        ready_block = 1'b0;
        finish_acquisition(1'b1, "record held by est_ready", peak_slot);
        if (peak_slot >= 0)
            check_peak_page(acquisition_page, peak_slot, "record held by est_ready");
        read_expect(STATUS_ADDRESS, 32'h4, 32'hf, OKAY, "STATUS after the held record was taken");
    endtask

    // AXI commands after a core reset alone released in each phase of axi_clk, with an access
    // waiting in the first cycle; an axi reset alone in between.
    task automatic test_phases();
        int slot;
        power_on();
        ready_mode = 1;
        ready_delay_max = 3;
        slot = find_case("iqneg");
        if (slot < 0)
            return;
        for (int phase = 0; phase < 2; phase++) begin
            core_reset_with_access(phase, 1'b1);
            enable_irq();
            randomize_skew(STROBE_SKEW_NS);
            acquire(slot, -1.0, $sformatf("after a core reset released in phase %0d", phase));
            clear_while_ending(slot, phase);
        end
        axi_reset_with_access(1'b1);
        read_expect(IRQ_ENABLE_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "IRQ_ENABLE after the axi reset");
        enable_irq();
        randomize_skew(STROBE_SKEW_NS);
        acquire(slot, -1.0, "after an axi reset alone");
    endtask

    // IRQ_STATUS is cleared again and again while an acquisition ends. A clear accepted before the
    // end must leave the bit set; one accepted after it clears the bit.
    task automatic clear_while_ending(input int slot, input int phase);
        int peak_slot;
        int outcome;
        real accepted;
        real ended;
        logic [31:0] value;
        start_acquisition(slot, -1.0, OKAY);
        accepted = 0.0;
        for (int n = 0; n < 10000 && valid_rises == acquisition_rises; n++) begin
            axi_write(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, outcome);
            accepted = last_accept_ns;
        end
        ended = valid_rise_ns - core_period_ns * 0.75;
        read_register(IRQ_STATUS_ADDRESS, value, "IRQ_STATUS after the clears");
        if (verbose)
            $display("last clear accepted %0.3f ns from the end", accepted - ended);
        if (accepted < ended - 0.5 * core_period_ns && value != 1)
            fail($sformatf("phase %0d: a clear accepted %0.2f ns before the acquisition ended cleared IRQ_STATUS",
                           phase, ended - accepted));
        if (accepted > ended + 3.0 * core_period_ns && value != 0)
            fail($sformatf("phase %0d: a clear accepted %0.2f ns after the acquisition ended left IRQ_STATUS set",
                           phase, accepted - ended));
        irq_already_cleared = (value == 0);
        finish_acquisition(value == 1, $sformatf("IRQ_STATUS cleared while ending, phase %0d", phase), peak_slot);
        irq_already_cleared = 1'b0;
        if (peak_slot >= 0)
            check_peak_page(acquisition_page, peak_slot, "IRQ_STATUS cleared while ending");
    endtask

    // A read waits at the port through a core reset; it must be accepted within 8 core_clk
    // cycles of the release.
    task automatic core_reset_with_access(input int phase, input bit check_cleared);
        int outcome;
        logic [31:0] value;
        real released;
        bit accepted;
        core_drive_point();
        core_reset_assert();
        fork
            begin
                core_cycles(CORE_RESET_CYCLES - 1);
                core_reset_release(phase);
                released = now_ns();
            end
            begin
                core_cycles(8);
                axi_read(STATUS_ADDRESS, value, outcome);
            end
        join
        if (last_accept_ns < released)
            fail($sformatf("read accepted at %0.3f ns, before the core reset ended at %0.3f ns",
                           last_accept_ns, released));
        else if (last_accept_ns > released + (real'(CORE_RELEASE_CYCLES) + 0.1) * core_period_ns)
            fail($sformatf("first read accepted %0.2f core_clk cycles after core_rst_n rose, more than 8",
                           (last_accept_ns - released) / core_period_ns));
        if (verbose)
            $display("first read accepted %0.2f core_clk cycles after core_rst_n rose", (last_accept_ns - released) / core_period_ns);
        if (outcome != OKAY)
            fail($sformatf("first read after the core reset gave %s", outcome_name(outcome)));
        else if (check_cleared && value[7:0] != 8'h00 && value[7:0] != 8'h40)
            fail($sformatf("STATUS 0x%08h after the core reset, expected bits 0 to 5 clear", value));
    endtask

    task automatic axi_reset_with_access(input bit write_access);
        int outcome;
        logic [31:0] value;
        real released;
        axi_drive_point();
        axi_reset_assert();
        fork
            begin
                axi_cycles(AXI_RESET_CYCLES);
                #(core_period_ns * 0.05);
                axi_aresetn = 1'b1;
                released = now_ns();
                axi_reset_rise_ns = released;
            end
            begin
                axi_cycles(2);
                if (write_access)
                    axi_write(IRQ_ENABLE_ADDRESS, 32'h0, 4'hf, outcome);
                else
                    axi_read(ID_ADDRESS, value, outcome);
            end
        join
        if (last_accept_ns < released)
            fail("transfer accepted during the axi reset");
        else if (last_accept_ns > released + (2.0 * real'(AXI_RELEASE_CYCLES) + 0.1) * core_period_ns)
            fail($sformatf("first transfer accepted %0.2f axi_clk cycles after axi_aresetn rose, more than 6",
                           (last_accept_ns - released) / (2.0 * core_period_ns)));
        if (verbose)
            $display("first transfer accepted %0.2f axi_clk cycles after axi_aresetn rose",
                     (last_accept_ns - released) / (2.0 * core_period_ns));
        if (outcome != OKAY)
            fail($sformatf("first transfer after the axi reset gave %s", outcome_name(outcome)));
    endtask

    // After a core reset: nothing running, no status, no interrupt, no record; IRQ_ENABLE kept.
    task automatic expect_core_cleared(input string what, input logic [31:0] irq_enable);
        read_expect(STATUS_ADDRESS, 32'h0, 32'h3f, OKAY, {what, ": STATUS"});
        read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, {what, ": IRQ_STATUS"});
        read_expect(IRQ_ENABLE_ADDRESS, irq_enable, 32'hffff_ffff, OKAY, {what, ": IRQ_ENABLE"});
        if (irq !== 1'b0)
            fail({what, ": irq high"});
        if (est_valid !== 1'b0)
            fail({what, ": est_valid high"});
    endtask

    // Ends whatever a reset test left running.
    task automatic settle_idle(input string what);
        logic [31:0] status;
        read_register(STATUS_ADDRESS, status, what);
        if (status[BUSY]) begin
            write_expect(CTRL_ADDRESS, ABORT, 4'hf, OKAY, {what, ": ABORT"});
            read_register(STATUS_ADDRESS, status, what);
            if (status[BUSY])
                fail({what, ": still busy after ABORT"});
        end
        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, {what, ": IRQ_STATUS clear"});
    endtask

    // Lane release at the running boundary. A lane domain leaves reset on the fourth rising edge of
    // its clock after core_rst_n rises (the fifth only when the pin meets an edge), flips its
    // heartbeat 8 and 16 lane cycles later, and counts as running 7 core cycles after control sees
    // the second flip. A strobe toggle flips two lane edges after its strobe cycle and crosses like
    // the heartbeat, so a strobe cycle on edge 18 + n is seen n core cycles after that flip. At
    // n = 6 the strobe must be ignored, which a lane released early would take, and at n = 8 it
    // must be taken even by a lane released on the fifth edge.
    localparam int HEARTBEAT_FLIP_EDGES = 20;
    localparam int STROBE_TOGGLE_EDGES = 2;
    localparam int RUNNING_CYCLES = 7;

    real lane_first_edge_ns [4];

    // Restarts every lane clock with its rising edges half a core cycle after core_clk's, so
    // that no lane edge comes near a core edge or the reset pin in the next few hundred cycles.
    task automatic restart_lanes_mid_cycle();
        for (int lane = 0; lane < 4; lane++) begin
            lane_running[lane] = 1'b0;
            lane_strobe_enable[lane] = 1'b0;
        end
        core_cycles(4);
        for (int lane = 0; lane < 4; lane++) begin
            lane_phase_ns[lane] = core_period_ns * 0.25 + 0.02 * real'(lane);
            lane_first_edge_ns[lane] = now_ns() + lane_phase_ns[lane];
            lane_running[lane] = 1'b1;
        end
    endtask

    // the nth rising edge of a lane clock strictly after a time
    function automatic real lane_edge_after(input int lane, input real time_ns, input int count);
        int first;
        first = int'($floor((time_ns - lane_first_edge_ns[lane]) / lane_period_ns[lane])) + 1;
        return lane_first_edge_ns[lane] + real'(first + count - 1) * lane_period_ns[lane];
    endfunction

    task automatic enable_strobe_at(input int lane, input real time_ns);
        fork
            begin
                wait_until(time_ns);
                lane_strobe_enable[lane] = 1'b1;
            end
        join_none
    endtask

    // One acquisition started right after a core reset, with lane boundary_lane's first strobe
    // seen 6 core cycles after its second heartbeat flip and every other lane's 8 after. With
    // no boundary lane every lane is at 8 and the first set is taken.
    task automatic release_at_boundary(input int slot, input int boundary_lane, input string what);
        real released;
        real strobe_cycle_ns [4];
        int  offset;
        int  period;
        int  peak_slot;
        show_lanes(slot);
        restart_lanes_mid_cycle();

        core_drive_point();
        core_reset_assert();
        core_cycles(CORE_RESET_CYCLES - 1);
        core_reset_release(0);
        released = core_reset_rise_ns;

        period = next_align_period;
        next_align_period += 1000;
        for (int lane = 0; lane < 4; lane++) begin
            offset = (lane == boundary_lane) ? RUNNING_CYCLES - 1 : RUNNING_CYCLES + 1;
            strobe_cycle_ns[lane] = lane_edge_after(lane, released, HEARTBEAT_FLIP_EDGES + offset - STROBE_TOGGLE_EDGES);
            lane_align_ns[lane] = strobe_cycle_ns[lane] - 0.25 * lane_period_ns[lane];
            lane_align_period[lane] = period;
            lane_align_request[lane]++;
            enable_strobe_at(lane, strobe_cycle_ns[lane] - 0.6 * lane_period_ns[lane]);
        end

        acquisition_taken = records_taken;
        acquisition_rises = valid_rises;
        acquisition_first = (boundary_lane < 0) ? period + 1 : period + 2;
        acquisition_last = acquisition_first;
        data_epoch = acquisition_first;
        write_expect(CTRL_ADDRESS, START, 4'hf, OKAY, {what, ": START"});
        acquisition_start_ns = last_accept_ns;
        if (last_accept_ns > released + (real'(CORE_RELEASE_CYCLES) + 0.1) * core_period_ns)
            fail($sformatf("%s: START accepted %0.2f core_clk cycles after core_rst_n rose, more than 8", what,
                           (last_accept_ns - released) / core_period_ns));
        acquisition_case = slot;
        acquisition_page = starts_since_reset % 2;
        starts_since_reset++;
        if (verbose)
            $display("%s: core_rst_n rose at %0.3f ns, strobe cycles at %0.3f %0.3f %0.3f %0.3f ns, start expected on period %0d",
                     what, released, strobe_cycle_ns[0], strobe_cycle_ns[1], strobe_cycle_ns[2], strobe_cycle_ns[3],
                     acquisition_first);
        finish_acquisition(irq_enabled, what, peak_slot);
        if (peak_slot >= 0)
            check_peak_page(acquisition_page, peak_slot, what);
    endtask

    task automatic test_core_reset();
        int slot;
        int rises;
        real lasting;
        int taken;
        int outcome;
        logic [31:0] value;
        logic [31:0] status;
        power_on();
        enable_irq();
        ready_mode = 1;
        ready_delay_max = 5;
        slot = find_case("saturate");
        if (slot < 0)
            return;
        randomize_skew(STROBE_SKEW_NS);
        ensure_pilot(slot);

        // alone while idle, at the minimum length, released in each phase, a read waiting
        for (int phase = 0; phase < 2; phase++) begin
            core_reset_with_access(phase, 1'b1);
            expect_core_cleared($sformatf("core reset while idle, phase %0d", phase), 32'h1);
        end

        // in mid acquisition: in alignment, in capture and in the transform
        for (int when = 0; when < 3; when++) begin
            rises = valid_rises;
            start_plain(slot);
            core_cycles(when == 0 ? 1 + random_below(6) : (when == 1 ? 40 + random_below(40) : 3000 + random_below(6000)));
            core_reset(CORE_RESET_CYCLES, random_below(2));
            core_cycles(CORE_RELEASE_CYCLES + 1);
            expect_core_cleared($sformatf("core reset in acquisition step %0d", when), 32'h1);
            if (valid_rises != rises)
                fail("a record was posted after the core reset");
        end
        randomize_skew(STROBE_SKEW_NS);
        acquire(slot, -1.0, "first acquisition after the core resets");

        // just before the record is posted, while the estimator works
        lasting = valid_rise_ns - acquisition_start_ns;
        rises = valid_rises;
        start_acquisition(slot, -1.0, OKAY);
        wait_until(acquisition_start_ns + lasting - real'(2 + random_below(150)) * core_period_ns);
        core_reset(CORE_RESET_CYCLES, random_below(2));
        core_cycles(CORE_RELEASE_CYCLES + 1);
        expect_core_cleared("core reset just before the record", 32'h1);
        core_cycles(400);
        if (valid_rises > rises + 1 || est_valid)
            fail("a record was posted after the core reset just before the record");
        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, "IRQ_STATUS clear");
        acquire(slot, -1.0, "acquisition after the core reset just before the record");

        // while a record waits
        ready_block = 1'b1;
        taken = records_taken;
        start_acquisition(slot, -1.0, OKAY);
        wait_acquisition_end(1'b1, 60000, status);
        if (est_valid !== 1'b1)
            fail("no record waiting before the core reset");
        core_reset(CORE_RESET_CYCLES, random_below(2));
        core_cycles(CORE_RELEASE_CYCLES + 1);
        expect_core_cleared("core reset with a record waiting", 32'h1);
        ready_block = 1'b0;
        core_cycles(50);
        if (records_taken != taken || est_valid !== 1'b0)
            fail("the waiting record survived the core reset");

        // in each cycle of a transfer: the register write, START, and a peak read that waits
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 10; offset++) begin
                if (kind == 2) begin
                    start_plain(slot);
                    core_cycles(2000);
                end
                fork
                    begin
                        if (kind == 0)
                            axi_write(IRQ_ENABLE_ADDRESS, 32'h1, 4'hf, outcome);
                        else if (kind == 1)
                            axi_write(CTRL_ADDRESS, START, 4'hf, outcome);
                        else
                            axi_read(PEAK_ADDRESS + 12'(random_below(256) * 4), value, outcome);
                    end
                    begin
                        core_cycles(offset);
                        core_reset(CORE_RESET_CYCLES, offset % 2);
                    end
                join
                if (outcome != OKAY && outcome != SLVERR)
                    fail($sformatf("transfer %0d with a core reset %0d cycles in gave %s", kind, offset,
                                   outcome_name(outcome)));
                if (last_accept_ns > core_reset_fall_ns + 4.0 * core_period_ns && last_accept_ns < core_reset_rise_ns)
                    fail("transfer accepted during the core reset");
                read_register(STATUS_ADDRESS, status, "STATUS after the core reset in a transfer");
                if (status[BUSY] && !(kind == 1 && outcome == OKAY))
                    fail($sformatf("busy after a core reset %0d cycles into transfer %0d", offset, kind));
                if (status[BUSY])
                    starts_since_reset++;
                settle_idle("core reset in a transfer");
                read_expect(IRQ_ENABLE_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, "IRQ_ENABLE after the core reset");
            end
        end

        randomize_skew(STROBE_SKEW_NS);
        acquire(slot, -1.0, "acquisition after the core resets in transfers");

        // each lane's release, one lane at a time on the running boundary
        release_at_boundary(slot, -1, "every lane just past the running boundary");
        for (int lane = 0; lane < 4; lane++)
            release_at_boundary(slot, lane, $sformatf("lane %0d just short of the running boundary", lane));
    endtask

    task automatic test_axi_reset();
        int slot;
        int outcome;
        int peak_slot;
        int bin;
        real accepted;
        logic [31:0] status;
        logic [31:0] value;
        power_on();
        enable_irq();
        ready_mode = 1;
        ready_delay_max = 5;
        slot = find_case("ties");
        if (slot < 0)
            return;
        randomize_skew(STROBE_SKEW_NS);
        ensure_pilot(slot);

        // alone while idle, a write waiting
        axi_reset_with_access(1'b1);
        read_expect(IRQ_ENABLE_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "IRQ_ENABLE after the axi reset");
        read_expect(STATUS_ADDRESS, 32'h0, 32'h3f, OKAY, "STATUS after the axi reset");
        axi_reset_with_access(1'b0);

        // in mid acquisition: it continues and posts its record; irq stays low
        enable_irq();
        start_acquisition(slot, -1.0, OKAY);
        core_cycles(2000 + random_below(4000));
        axi_reset(AXI_RESET_CYCLES);
        axi_cycles(AXI_RELEASE_CYCLES);
        read_expect(IRQ_ENABLE_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "IRQ_ENABLE after the axi reset");
        irq_enabled = 1'b0;
        finish_acquisition(1'b0, "acquisition through an axi reset", peak_slot);
        if (peak_slot >= 0)
            check_peak_page(acquisition_page, peak_slot, "acquisition through an axi reset");

        // irq high, then an axi reset clears it and IRQ_ENABLE but not IRQ_STATUS
        start_acquisition(slot, -1.0, OKAY);
        wait_acquisition_end(1'b0, 60000, status);
        if (irq !== 1'b0)
            fail("irq high with IRQ_ENABLE clear");
        enable_irq();
        axi_cycles(3);
        if (irq !== 1'b1)
            fail("irq low with IRQ_STATUS and IRQ_ENABLE set");
        axi_reset(AXI_RESET_CYCLES);
        axi_cycles(AXI_RELEASE_CYCLES);
        if (irq !== 1'b0)
            fail("irq high after the axi reset");
        read_expect(IRQ_ENABLE_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "IRQ_ENABLE after the axi reset");
        read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hffff_ffff, OKAY, "IRQ_STATUS kept through the axi reset");
        records_since_reset++;
        write_expect(IRQ_STATUS_ADDRESS, 32'h1, 4'hf, OKAY, "IRQ_STATUS clear");
        irq_enabled = 1'b0;

        // in each cycle of a transfer: a register write, START, a read and a pilot write
        for (int kind = 0; kind < 4; kind++) begin
            for (int offset = 0; offset < 8; offset++) begin
                bin = random_below(512);
                fork
                    begin
                        if (kind == 0)
                            axi_write(IRQ_ENABLE_ADDRESS, 32'h1, 4'hf, outcome);
                        else if (kind == 1)
                            axi_write(CTRL_ADDRESS, START, 4'hf, outcome);
                        else if (kind == 2)
                            axi_read(ID_ADDRESS, value, outcome);
                        else
                            axi_write(PILOT_ADDRESS + 12'(bin * 4), ~case_pilot[slot][bin], 4'hf, outcome);
                    end
                    begin
                        core_cycles(offset);
                        axi_reset(AXI_RESET_CYCLES);
                    end
                join
                if (outcome != OKAY && outcome != DROPPED)
                    fail($sformatf("transfer %0d with an axi reset %0d core cycles in gave %s", kind, offset,
                                   outcome_name(outcome)));
                accepted = last_accept_ns;
                axi_cycles(AXI_RELEASE_CYCLES);
                if (verbose)
                    $display("transfer %0d: %s, accepted at %0.3f ns, axi reset from %0.3f to %0.3f ns", kind,
                             outcome_name(outcome), accepted, axi_reset_fall_ns, axi_reset_rise_ns);
                read_register(IRQ_ENABLE_ADDRESS, value, "IRQ_ENABLE after the axi reset");
                if (value != ((kind == 0 && outcome == OKAY && accepted > axi_reset_rise_ns) ? 1 : 0))
                    fail($sformatf("IRQ_ENABLE 0x%08h after an axi reset %0d cycles into its write", value, offset));
                read_register(STATUS_ADDRESS, status, "STATUS after the axi reset in a transfer");
                if (status[BUSY] && kind != 1)
                    fail("busy after an axi reset in a transfer");
                if (status[BUSY] || (kind == 1 && status[DONE] == 0 && status[ABORTED] == 0 && outcome == OKAY))
                    starts_since_reset++;
                settle_idle("axi reset in a transfer");
                if (kind == 3) begin
                    read_register(PILOT_ADDRESS + 12'(bin * 4), value, "pilot bin after the axi reset");
                    if (value !== case_pilot[slot][bin] && value !== ~case_pilot[slot][bin])
                        fail($sformatf("pilot bin %0d reads 0x%08h after an axi reset in its write", bin, value));
                    read_expect(PILOT_ADDRESS + 12'((bin ^ 256) * 4), case_pilot[slot][bin ^ 256], 32'hffff_ffff, OKAY,
                                "pilot bin beside a write cut by the axi reset");
                    write_expect(PILOT_ADDRESS + 12'(bin * 4), case_pilot[slot][bin], 4'hf, OKAY, "pilot restore");
                end
            end
        end

        enable_irq();
        randomize_skew(STROBE_SKEW_NS);
        acquire(slot, -1.0, "acquisition after the axi resets in transfers");
    endtask

    // A read waits at the port through both resets; it must be accepted once both domains have
    // left reset.
    task automatic both_resets_with_access(input int phase);
        int outcome;
        logic [31:0] value;
        real released;
        real first_accepted;
        fork
            begin
                both_resets(phase);
                released = now_ns();
                wait (last_accept_ns > released);
                first_accepted = last_accept_ns;
            end
            begin
                core_cycles(6);
                axi_read(IRQ_ENABLE_ADDRESS, value, outcome);
            end
        join
        if (first_accepted > released + (2.0 * real'(AXI_RELEASE_CYCLES) + 0.1) * core_period_ns)
            fail($sformatf("first transfer accepted %0.2f core_clk cycles after both resets ended, more than 6 axi_clk cycles",
                           (first_accepted - released) / core_period_ns));
        if (outcome != OKAY || value != 0)
            fail($sformatf("first read after both resets gave %s and IRQ_ENABLE 0x%08h", outcome_name(outcome), value));
    endtask

    // Both resets together at their minimum length, from whatever state the design starts in
    // and again in mid traffic.
    task automatic test_random_reset();
        int slot;
        int outcome;
        logic [31:0] value;
        core_rst_n = 1'b1;
        axi_aresetn = 1'b1;
        core_cycles(40 + random_below(40));
        fork
            both_resets(random_below(2));
            begin
                core_cycles(CORE_RESET_CYCLES - 2);
                monitors_on = 1'b1;
            end
        join
        core_cycles(CORE_RELEASE_CYCLES + 1);
        read_expect(IRQ_ENABLE_ADDRESS, 32'h0, 32'hffff_ffff, OKAY, "IRQ_ENABLE from a random start");
        expect_core_cleared("both resets from a random start", 32'h0);
        read_register(ID_ADDRESS, value, "ID");
        butterflies = int'(value[3:0]);
        $display("FIGURE butterflies %0d", butterflies);
        enable_irq();
        ready_mode = 1;
        ready_delay_max = 8;
        slot = find_case("basic");
        if (slot < 0)
            return;
        randomize_skew(STROBE_SKEW_NS);
        acquire(slot, -1.0, "acquisition after a reset from a random start");

        // in mid acquisition with AXI traffic
        start_acquisition(slot, -1.0, OKAY);
        fork
            begin
                for (int n = 0; n < 30 && core_rst_n; n++)
                    axi_read(PEAK_ADDRESS + 12'(random_below(256) * 4), value, outcome);
            end
            begin
                core_cycles(100 + random_below(3000));
                both_resets_with_access(random_below(2));
            end
        join
        core_cycles(CORE_RELEASE_CYCLES + 1);
        irq_enabled = 1'b0;
        expect_core_cleared("both resets in mid traffic", 32'h0);
        enable_irq();
        randomize_skew(STROBE_SKEW_NS);
        acquire(slot, -1.0, "acquisition after both resets in mid traffic");
    endtask

    // One process a test, so that each stays a separate routine in the compiled bench
    bit test_done = 1'b0;

    initial begin : run_workload
        wait (bench_started);
        if (test_name == "workload") begin
            test_workload();
            test_done = 1'b1;
        end
    end

    initial begin : run_align
        wait (bench_started);
        if (test_name == "align") begin
            test_align();
            test_done = 1'b1;
        end
    end

    initial begin : run_lanestop
        wait (bench_started);
        if (test_name == "lanestop") begin
            test_lane_stop();
            test_done = 1'b1;
        end
    end

    initial begin : run_errors
        wait (bench_started);
        if (test_name == "errors") begin
            test_errors();
            test_done = 1'b1;
        end
    end

    initial begin : run_registers
        wait (bench_started);
        if (test_name == "registers") begin
            test_registers();
            test_done = 1'b1;
        end
    end

    initial begin : run_pilot
        wait (bench_started);
        if (test_name == "pilot") begin
            test_pilot();
            test_done = 1'b1;
        end
    end

    initial begin : run_phases
        wait (bench_started);
        if (test_name == "phases") begin
            test_phases();
            test_done = 1'b1;
        end
    end

    initial begin : run_core_reset
        wait (bench_started);
        if (test_name == "core_reset") begin
            test_core_reset();
            test_done = 1'b1;
        end
    end

    initial begin : run_axi_reset
        wait (bench_started);
        if (test_name == "axi_reset") begin
            test_axi_reset();
            test_done = 1'b1;
        end
    end

    initial begin : run_random_reset
        wait (bench_started);
        if (test_name == "random_reset") begin
            test_random_reset();
            test_done = 1'b1;
        end
    end

    function automatic bit known_test(input string name);
        return name == "workload" || name == "align" || name == "lanestop" || name == "errors"
            || name == "registers" || name == "pilot" || name == "phases" || name == "core_reset"
            || name == "axi_reset" || name == "random_reset";
    endfunction

    // Main
    initial begin : main
        int watchdog_us;
        real ppm [4];
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.94118;
        verbose = $test$plusargs("verbose");
        $timeformat(-9, 3, " ns", 0);
        random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
        if (random_state == 0)
            random_state = 1;

        // lanes a few hundred ppm apart, each with its own phase
        ppm[0] = -180.0;
        ppm[1] = 120.0;
        ppm[2] = 310.0;
        ppm[3] = -40.0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_period_ns[lane] = core_period_ns * (1.0 + (ppm[lane] + real'(random_below(60))) * 1.0e-6);
            lane_phase_ns[lane] = real'(random_below(1000)) / 1000.0 * lane_period_ns[lane];
            lane_running[lane] = 1'b1;
            lane_strobe_enable[lane] = 1'b1;
            lane_align_ns[lane] = 0.0;
            lane_align_period[lane] = 0;
            lane_align_request[lane] = 0;
            for (int n = 0; n < 128; n++)
                lane_image[lane][n] = '0;
        end
        load_cases();
        $display("test %s seed %0d core_clk %0.5f ns, %0d cases", test_name, seed, core_period_ns, case_count);
        bench_started = 1'b1;

        watchdog_us = 400;
        void'($value$plusargs("watchdog_us=%d", watchdog_us));
        fork
            begin
                #(real'(watchdog_us) * 1000.0);
                fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
                $display("BENCH FAIL %s", test_name);
                $finish;
            end
        join_none

        if (known_test(test_name))
            wait (test_done);
        else
            fail({"unknown test ", test_name});

        if (completed_acquisitions > 0)
            $display("FIGURE acquisition_cycles %0d", acquisition_cycles_max);

        // The project's RTL runs bind checks on internal signals; netlists have no such names.
`ifdef RUMILLY_RTL_CHECKS
        if (rumilly_rtl_checks::bound == 0)
            $display("RTL checks: no instance to bind to in this design, so none ran");
        else
            $display("RTL checks: %0d bound, %0d reset releases and %0d lane reset edges judged, %0d failed",
                     rumilly_rtl_checks::bound, rumilly_rtl_checks::releases, rumilly_rtl_checks::lane_resets,
                     rumilly_rtl_checks::failures);
        failures += rumilly_rtl_checks::failures;
`else
        $display("RTL checks: not compiled in, so this run judges the ports alone");
`endif
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failures", test_name, failures);
        end
        $finish;
    end

endmodule
