// Unit bench of lane capture, acquisition control, AXI registers and the top's wiring
`timescale 1ns / 1fs

module ctrl_tb;

    localparam real CORE_HALF = 0.47059;
    localparam real LANE_HALF = 0.47045;
    localparam real CORE_PERIOD = 2.0 * CORE_HALF;
    localparam int  STROBE_PERIOD = 32;

    logic        core_clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        axi_aresetn = 1'b0;
    logic        est_valid;
    logic        est_ready = 1'b1;
    logic [63:0] est_data;
    logic [3:0]  lclk = 4'd0;
    logic [3:0][31:0] lane_data;
    logic [3:0]  lane_sync;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr = 12'd0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata = 32'd0;
    logic [3:0]  s_axi_wstrb = 4'd0;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr = 12'd0;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        irq;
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
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;
    bit verbose = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0t: %s", $realtime, message);
    endtask

    // core and axi clocks, edge-aligned
    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #(CORE_HALF);
        forever begin
            axi_clk = ~axi_clk;
            #(CORE_PERIOD);
        end
    end

    // lanes
    real    lane_offset [4] = '{0.11, 0.37, 0.62, 0.29};
    int     strobe_cycle [4];
    int     lane_cycle [4];
    logic   lane_stopped [4];
    int     next_strobe_shift [4];
    int     shift_from_period [4];
    logic   strobe_muted [4];
    logic   strobe_forced [4];
    realtime strobe_pin_time [4];
    int     strobe_pin_cycle [4];

    function automatic int period_of(input int lane, input int cycle);
        int shifted;
        shifted = cycle - strobe_cycle[lane];
        if (shift_from_period[lane] >= 0 && shifted >= shift_from_period[lane] * STROBE_PERIOD)
            shifted -= next_strobe_shift[lane];
        return (shifted >= 0) ? shifted / STROBE_PERIOD : -1;
    endfunction

    function automatic int phase_of(input int lane, input int cycle);
        int shifted;
        shifted = cycle - strobe_cycle[lane];
        if (shift_from_period[lane] >= 0 && shifted >= shift_from_period[lane] * STROBE_PERIOD)
            shifted -= next_strobe_shift[lane];
        return (shifted >= 0) ? shifted % STROBE_PERIOD : 31;
    endfunction

    function automatic logic [31:0] pin_word(input int lane, input int cycle, input bit falling);
        return {4'(lane), falling ? 4'hA : 4'h5, 16'(period_of(lane, cycle)), 8'(phase_of(lane, cycle))};
    endfunction

    function automatic logic pin_sync(input int lane, input int cycle);
        return !strobe_muted[lane] && phase_of(lane, cycle) == 0 || strobe_forced[lane];
    endfunction

    for (genvar lane = 0; lane < 4; lane++) begin : g_driver
        initial begin
            lane_cycle[lane] = 0;
            lane_data[lane] = pin_word(lane, 0, 0);
            lane_sync[lane] = 1'b0;
            #(lane_offset[lane]);
            forever begin
                // rising edge of lane cycle lane_cycle
                if (!lane_stopped[lane])
                    lclk[lane] = 1'b1;
                if (lane_sync[lane] && !lane_stopped[lane] && !strobe_forced[lane]) begin
                    strobe_pin_time[lane] = $realtime;
                    strobe_pin_cycle[lane] = lane_cycle[lane];
                end
                #(LANE_HALF / 2.0);
                lane_data[lane] = pin_word(lane, lane_cycle[lane], 1);
                #(LANE_HALF / 2.0);
                lclk[lane] = 1'b0;
                #(LANE_HALF / 2.0);
                lane_cycle[lane]++;
                lane_data[lane] = pin_word(lane, lane_cycle[lane], 0);
                lane_sync[lane] = pin_sync(lane, lane_cycle[lane]);
                #(LANE_HALF / 2.0);
            end
        end
    end

    // every strobe event that control takes follows a real strobe
    for (genvar lane = 0; lane < 4; lane++) begin : g_event_check
        always @(posedge core_clk) begin
            if (core_rst_n && dut.u_control.strobe_event[lane]) begin
                if ($realtime - strobe_pin_time[lane] < 2.0 || $realtime - strobe_pin_time[lane] > 7.5)
                    fail($sformatf("lane %0d strobe event %0.2f ns after its last strobe", lane, $realtime - strobe_pin_time[lane]));
            end
        end
    end

    // arm delay after the latest strobe, and strobe to first write
    realtime arm_time [4];
    real     arm_delay_min = 100.0;
    real     arm_delay_max = 0.0;
    int      first_write_latency [4];
    for (genvar lane = 0; lane < 4; lane++) begin : g_arm_check
        always @(posedge dut.g_lane[lane].u_capture.arm_seen) begin
            realtime latest;
            latest = strobe_pin_time[0];
            for (int other = 1; other < 4; other++)
                if (strobe_pin_time[other] > latest)
                    latest = strobe_pin_time[other];
            arm_time[lane] = $realtime;
            if (verbose)
                $display("lane %0d arm %0.3f ns after the latest strobe, %0.3f after its own", lane, $realtime - latest, $realtime - strobe_pin_time[lane]);
            if ($realtime - latest < arm_delay_min)
                arm_delay_min = $realtime - latest;
            if ($realtime - latest > arm_delay_max)
                arm_delay_max = $realtime - latest;
            if ($realtime - latest < 12.0 || $realtime - latest > 18.0)
                fail($sformatf("lane %0d arm %0.2f ns after the latest strobe", lane, $realtime - latest));
        end

        always @(posedge lclk[lane]) begin
            if (dut.g_lane[lane].u_capture.write_enable && dut.g_lane[lane].u_capture.write_address == 7'd0)
                first_write_latency[lane] = lane_cycle[lane] - strobe_pin_cycle[lane];
        end
    end

    // lane probes and the words written to each capture buffer
    logic [3:0]  lane_done_probe;
    logic [63:0] captured [4][128];
    for (genvar lane = 0; lane < 4; lane++) begin : g_buffer_mirror
        assign lane_done_probe[lane] = dut.g_lane[lane].u_capture.done;
        always @(posedge lclk[lane]) begin
            if (dut.g_lane[lane].u_capture.write_enable)
                captured[lane][dut.g_lane[lane].u_capture.write_address] = dut.g_lane[lane].u_capture.write_data;
        end
    end

    // AXI master
    realtime write_accept_time;
    always @(posedge axi_clk) begin
        if (s_axi_awvalid && s_axi_awready)
            write_accept_time = $realtime;
    end

    int axi_watchdog = 400;

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
        int wait_cycles;
        @(posedge axi_clk);
        #0.1;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        wait_cycles = 0;
        forever begin
            @(negedge axi_clk);
            if (s_axi_awready !== s_axi_wready)
                fail("AWREADY and WREADY differ");
            if (s_axi_awready && s_axi_wready)
                break;
            if (++wait_cycles > axi_watchdog) begin
                fail($sformatf("write to %h never accepted", address));
                break;
            end
        end
        @(posedge axi_clk);
        #0.1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        wait_cycles = 0;
        response = 2'bxx;
        forever begin
            @(negedge axi_clk);
            if (s_axi_bvalid) begin
                response = s_axi_bresp;
                break;
            end
            if (++wait_cycles > axi_watchdog) begin
                fail($sformatf("write to %h never answered", address));
                break;
            end
        end
        @(posedge axi_clk);
        #0.1;
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int wait_cycles;
        @(posedge axi_clk);
        #0.1;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        wait_cycles = 0;
        forever begin
            @(negedge axi_clk);
            if (s_axi_arready)
                break;
            if (++wait_cycles > axi_watchdog) begin
                fail($sformatf("read of %h never accepted", address));
                break;
            end
        end
        @(posedge axi_clk);
        #0.1;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        wait_cycles = 0;
        response = 2'bxx;
        data = 32'hxxxxxxxx;
        forever begin
            @(negedge axi_clk);
            if (s_axi_rvalid) begin
                response = s_axi_rresp;
                data = s_axi_rdata;
                break;
            end
            if (++wait_cycles > axi_watchdog) begin
                fail($sformatf("read of %h never answered", address));
                break;
            end
        end
        @(posedge axi_clk);
        #0.1;
        s_axi_rready = 1'b0;
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
        logic [1:0] response;
        axi_write(address, data, 4'hF, response);
        if (response !== expected)
            fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
        logic [1:0]  response;
        logic [31:0] data;
        axi_read(address, data, response);
        if (response !== expected || data !== expected_data)
            fail($sformatf("read %h: %h/%b, expected %h/%b", address, data, response, expected_data, expected));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== 2'b00)
            fail($sformatf("read %h: response %b", address, response));
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // control state codes
    localparam int STATE_IDLE = 0;
    localparam int STATE_ARM_WAIT = 2;
    localparam int STATE_LOAD = 4;

    task automatic wait_state(input int code, input int limit, output bit reached);
        reached = 1'b0;
        for (int count = 0; count < limit; count++) begin
            @(posedge core_clk);
            if (int'(dut.u_control.state) == code) begin
                reached = 1'b1;
                break;
            end
        end
    endtask

    task automatic wait_strobe(input int lane);
        realtime previous;
        previous = strobe_pin_time[lane];
        while (strobe_pin_time[lane] == previous)
            #0.1;
    endtask

    // reset both domains and wait for every lane to count as running
    task automatic reset_all();
        core_rst_n = 1'b0;
        axi_aresetn = 1'b0;
        wait_core(20);
        core_rst_n = 1'b1;
        axi_aresetn = 1'b1;
        wait_core(60);
    endtask

    task automatic wait_idle(input int limit, output logic [31:0] status);
        int count;
        count = 0;
        do begin
            read_register(12'h008, status);
            count++;
        end while (status[0] && count < limit);
        if (status[0])
            fail("acquisition never ended");
    endtask

    // capture buffers hold the same strobe period in every lane, word n at phase n mod 32
    task automatic check_capture();
        logic [63:0] word;
        int period [4];
        for (int lane = 0; lane < 4; lane++) begin
            for (int n = 0; n < 128; n++) begin
                word = captured[lane][n];
                if (word[7:0] != 8'((n % 32)) || word[31:28] != 4'(lane) || word[63:32] != {word[31:28], 4'hA, word[23:0]}
                        || word[23:8] != 16'(period[lane] + n / 32) && n > 0)
                    fail($sformatf("lane %0d word %0d is %h", lane, n, word));
                if (n == 0)
                    period[lane] = int'(word[23:8]);
            end
            if (first_write_latency[lane] < 1 || first_write_latency[lane] > 4)
                fail($sformatf("lane %0d strobe to first write %0d lane cycles", lane, first_write_latency[lane]));
        end
        if (period[1] != period[0] || period[2] != period[0] || period[3] != period[0])
            fail($sformatf("lanes started on periods %0d %0d %0d %0d", period[0], period[1], period[2], period[3]));
    endtask

    // start swept over the strobe period, lanes aligned and skewed by S
    task automatic test_align();
        logic [31:0] status;
        logic [31:0] data;
        logic [1:0]  response;
        bit captured;
        for (int skew = 0; skew < 2; skew++) begin
            for (int step = 0; step < 20; step++) begin
                strobe_cycle[3] = skew ? 8 : 0;
                for (int lane = 0; lane < 4; lane++)
                    first_write_latency[lane] = -1;
                for (int lane = 0; lane < 4; lane++)
                    if (lane_done_probe[lane])
                        fail("done old_word START");
                // start point moves by 1.5 ns each step
                wait_strobe(0);
                #(1.5 * step);
                expect_write(12'h004, 32'd1, 2'b00);
                wait_state(STATE_LOAD, 400, captured);
                if (!captured)
                    fail($sformatf("skew %0d step %0d: capture not done", skew, step));
                else
                    check_capture();
                // end the acquisition early
                expect_write(12'h004, 32'd2, 2'b00);
                read_register(12'h008, status);
                if (status[5:0] != 6'b100000)
                    fail($sformatf("status %h after ABORT", status));
                wait_core(40);
            end
        end
        $display("arm delay after the latest strobe: %0.2f to %0.2f ns", arm_delay_min, arm_delay_max);
        strobe_cycle[3] = 0;
    endtask

    // one full acquisition, record taken at once
    task automatic run_acquisition(output logic [31:0] status);
        expect_write(12'h004, 32'd1, 2'b00);
        wait_idle(20000, status);
    endtask

    task automatic test_record();
        logic [31:0] status;
        logic [31:0] data;
        logic [31:0] cycles;
        logic [63:0] record;
        int irq_seen;

        expect_write(12'h010, 32'd1, 2'b00);
        expect_read(12'h010, 32'd1, 2'b00);
        est_ready = 1'b0;
        run_acquisition(status);
        if (status[5:0] != 6'b000110 || status[6] != 1'b0 || status[11:8] != 4'hF)
            fail($sformatf("status %h after the first acquisition", status));
        if (!irq)
            fail("no irq after the record");
        record = est_data;
        read_register(12'h018, data);
        if (data != record[31:0])
            fail("RECORD_LO");
        read_register(12'h01C, data);
        if (data != record[63:32])
            fail("RECORD_HI");
        read_register(12'h014, cycles);
        if (cycles < 11000 || cycles > 13000)
            fail($sformatf("CYCLES %0d", cycles));
        $display("CYCLES %0d", cycles);

        // refused while the record waits
        expect_write(12'h004, 32'd1, 2'b10);
        read_register(12'h008, status);
        if (status[1:0] != 2'b10 || status[6] != 1'b0)
            fail($sformatf("status %h after a refused START", status));

        // START and ABORT together while idle do nothing
        expect_write(12'h004, 32'd3, 2'b00);
        read_register(12'h008, status);
        if (status[2] != 1'b1 || status[5] != 1'b0)
            fail($sformatf("status %h after START with ABORT", status));

        // interrupt clear
        expect_write(12'h00C, 32'd1, 2'b00);
        expect_read(12'h00C, 32'd0, 2'b00);
        @(posedge axi_clk);
        @(posedge axi_clk);
        if (irq)
            fail("irq after clear");

        // take the record, then the second acquisition on page 1
        @(posedge core_clk);
        est_ready = 1'b1;
        @(posedge core_clk);
        #0.1;
        if (est_valid)
            fail("record not taken");
        run_acquisition(status);
        if (status[5:0] != 6'b000100 || status[6] != 1'b1)
            fail($sformatf("status %h after the second acquisition", status));
        read_register(12'h01C, data);
        if (data[31:16] != 16'd2)
            fail("sequence 2 expected");

        // START refused while busy
        expect_write(12'h004, 32'd1, 2'b00);
        expect_write(12'h004, 32'd1, 2'b10);
        read_register(12'h008, status);
        if (status[6] != 1'b0 || status[0] != 1'b1)
            fail($sformatf("status %h, page 0 expected", status));

        // peak store reads served while the searches write, from both pages
        irq_seen = 0;
        for (int count = 0; count < 16000; count++) begin
            axi_read(12'h400 + 12'(8 * (count % 128) + 4 * (count % 2)), data, status[1:0]);
            if (status[1:0] != 2'b00)
                fail("peak read refused");
            if (!dut.u_control.busy)
                break;
        end
        wait_idle(200, status);
        for (int word = 0; word < 64; word++) begin
            axi_read(12'h400 + 12'(8 * word), data, status[1:0]);
            if (data != dut.u_peak_store.u_macro.memory[word][31:0])
                fail($sformatf("peak word %0d low", word));
            axi_read(12'h404 + 12'(8 * word), data, status[1:0]);
            if (data != dut.u_peak_store.u_macro.memory[word][63:32])
                fail($sformatf("peak word %0d high", word));
        end
        expect_write(12'h400, 32'd1, 2'b10);
    endtask

    // IRQ_STATUS cleared again and again while acquisitions end: irq must still rise every time
    int irq_rises = 0;
    always @(posedge irq) irq_rises++;

    task automatic test_interrupt();
        logic [31:0] status;
        logic [1:0]  response;
        int rises_before;
        expect_write(12'h010, 32'd1, 2'b00);
        for (int round = 0; round < 40; round++) begin
            rises_before = irq_rises;
            expect_write(12'h004, 32'd1, 2'b00);
            wait_core(11150 + round);
            do begin
                axi_write(12'h00C, 32'd1, 4'hF, response);
                repeat ((round + irq_rises) % 3)
                    @(posedge core_clk);
            end while (dut.busy);
            wait_core(8);
            if (irq_rises == rises_before)
                fail($sformatf("round %0d: irq never rose", round));
            expect_write(12'h00C, 32'd1, 2'b00);
            expect_read(12'h00C, 32'd0, 2'b00);
        end
    endtask

    // pilot store: natural order load, read back, partial strobes, refused while busy
    task automatic test_pilot();
        logic [31:0] data;
        logic [1:0]  response;
        logic [63:0] old_word;
        for (int bin = 0; bin < 512; bin++)
            expect_write(12'h800 + 12'(4 * bin), 32'h5A000000 + 32'(bin * 977), 2'b00);
        for (int bin = 0; bin < 512; bin++)
            expect_read(12'h800 + 12'(4 * bin), 32'h5A000000 + 32'(bin * 977), 2'b00);
        for (int word = 0; word < 256; word++)
            if (dut.u_pilot_store.u_macro.memory[word] != {32'h5A000000 + 32'((word + 256) * 977), 32'h5A000000 + 32'(word * 977)})
                fail($sformatf("pilot word %0d", word));
        axi_write(12'h800 + 12'(4 * 17), 32'hAABBCCDD, 4'b0101, response);
        expect_read(12'h800 + 12'(4 * 17), {8'h5A, 24'(17 * 977)} & 32'hFF00FF00 | 32'h00BB00DD, 2'b00);
        expect_read(12'h800 + 12'(4 * 273), 32'h5A000000 + 32'(273 * 977), 2'b00);
        axi_write(12'h800 + 12'(4 * 300), 32'h11223344, 4'b1000, response);
        expect_read(12'h800 + 12'(4 * 300), {8'h11, 24'(300 * 977)}, 2'b00);
        expect_read(12'h800 + 12'(4 * 44), 32'h5A000000 + 32'(44 * 977), 2'b00);
        axi_write(12'h800 + 12'(4 * 45), 32'hFFFFFFFF, 4'b0000, response);
        expect_read(12'h800 + 12'(4 * 45), 32'h5A000000 + 32'(45 * 977), 2'b00);

        // while busy
        old_word = dut.u_pilot_store.u_macro.memory[5];
        expect_write(12'h004, 32'd1, 2'b00);
        expect_write(12'h800 + 12'(4 * 5), 32'h0, 2'b10);
        expect_read(12'h800 + 12'(4 * 5), 32'h0, 2'b10);
        if (dut.u_pilot_store.u_macro.memory[5] != old_word)
            fail("pilot store changed while busy");
        expect_write(12'h004, 32'd2, 2'b00);
        expect_read(12'h800 + 12'(4 * 5), old_word[31:0], 2'b00);
    endtask

    // register map errors
    task automatic test_map();
        logic [31:0] data;
        expect_read(12'h000, 32'h50540102, 2'b00);
        expect_read(12'h004, 32'd0, 2'b00);
        expect_read(12'h020, 32'd0, 2'b10);
        expect_read(12'h3FC, 32'd0, 2'b10);
        expect_write(12'h000, 32'd1, 2'b10);
        expect_write(12'h008, 32'd1, 2'b10);
        expect_write(12'h014, 32'd1, 2'b10);
        expect_write(12'h018, 32'd1, 2'b10);
        expect_write(12'h01C, 32'd1, 2'b10);
        expect_write(12'h024, 32'd1, 2'b10);
        expect_write(12'h7FC, 32'd1, 2'b10);
        expect_read(12'h014, 32'd0, 2'b00);
        expect_read(12'h018, 32'd0, 2'b00);
        expect_write(12'h010, 32'hFFFFFFFF, 2'b00);
        expect_read(12'h010, 32'd1, 2'b00);
        expect_write(12'h010, 32'd0, 2'b00);
        expect_write(12'h004, 32'd2, 2'b00);
        read_register(12'h008, data);
        if (data != 32'h00000F00)
            fail($sformatf("status %h after ABORT while idle", data));
    endtask

    // core reset alone, released in either axi_clk phase, then one START at once
    task automatic test_phases();
        logic [31:0] status;
        logic [1:0]  response;
        int saved_errors;
        for (int phase = 0; phase < 2; phase++) begin
            for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
                @(posedge axi_clk);
                #0.2;
                core_rst_n = 1'b0;
                wait_core(16 + phase);
                #0.1;
                core_rst_n = 1'b1;
                // accepted only once the core has left reset
                axi_write(12'h004, 32'd1, 4'hF, response);
                if (response != 2'b00)
                    fail($sformatf("START after core reset in phase %0d: %b", phase, response));
                read_register(12'h008, status);
                if (status[0] != 1'b1 || status[6] != 1'b0)
                    fail($sformatf("status %h after START in phase %0d", status, phase));
                expect_write(12'h004, 32'd1, 2'b10);
                expect_write(12'h004, 32'd2, 2'b00);
                read_register(12'h008, status);
                if (status[5:0] != 6'b100000)
                    fail($sformatf("status %h after ABORT in phase %0d", status, phase));
                wait_core(60);
            end
        end

        // axi reset alone in the middle of a pilot read
        saved_errors = errors;
        fork
            begin
                logic [31:0] data;
                axi_watchdog = 20;
                axi_read(12'h800, data, response);
            end
            begin
                @(posedge s_axi_arready);
                axi_aresetn = 1'b0;
            end
        join
        // the dropped read was expected to time out, the error above included
        errors = saved_errors;
        axi_watchdog = 400;
        s_axi_rready = 1'b0;
        wait_core(16);
        axi_aresetn = 1'b1;
        wait_core(12);
        expect_read(12'h000, 32'h50540102, 2'b00);
        expect_read(12'h010, 32'd0, 2'b00);

        // core reset while a peak read waits: SLVERR
        fork
            begin
                logic [31:0] data;
                axi_read(12'h400, data, response);
                if (response != 2'b10)
                    fail($sformatf("read across a core reset: %b", response));
            end
            begin
                @(posedge s_axi_arready);
                force dut.axi_peak_grant = 1'b0;
                wait_core(4);
                core_rst_n = 1'b0;
                wait_core(3);
                release dut.axi_peak_grant;
                wait_core(16);
                core_rst_n = 1'b1;
            end
        join
        wait_core(60);
    endtask

    // A stopped lane clock through a core reset. YQ stops one or two edges after a strobe, with its
    // heartbeat about to change, so that the edges before its own reset flip both toggles.
    task automatic test_restart();
        logic [31:0] status;
        bit reached;
        for (int trial = 0; trial < 32; trial++) begin
            int count_before;
            count_before = 3 + trial % 4;
            while (dut.g_lane[3].u_capture.heartbeat_count != 3'(count_before) || dut.g_lane[3].u_capture.heartbeat_toggle != 1'((trial / 4) % 2))
                @(negedge lclk[3]);
            strobe_forced[3] = 1'b1;
            @(negedge lclk[3]);
            strobe_forced[3] = 1'b0;
            if ((trial / 8) % 2)
                @(negedge lclk[3]);
            #0.05;
            lane_stopped[3] = 1'b1;
            wait_core(5 + trial % 3);
            core_rst_n = 1'b0;
            wait_core(16);
            core_rst_n = 1'b1;
            wait_core(60);
            read_register(12'h008, status);
            if (status[11:8] != 4'b0111)
                fail($sformatf("running %b with YQ stopped", status[11:8]));
            if (trial % 8 == 0) begin
                expect_write(12'h004, 32'd1, 2'b00);
                wait_core(2100);
                read_register(12'h008, status);
                if (status[5:0] != 6'b001000)
                    fail($sformatf("status %h, timeout expected", status));
                expect_write(12'h00C, 32'd1, 2'b00);
            end
            wait_core(trial % 11);
            lane_stopped[3] = 1'b0;
            wait_core(60);
            read_register(12'h008, status);
            if (status[11:8] != 4'b1111)
                fail($sformatf("running %b after restart", status[11:8]));
            if (trial % 8 == 4) begin
                for (int lane = 0; lane < 4; lane++)
                    first_write_latency[lane] = -1;
                expect_write(12'h004, 32'd1, 2'b00);
                wait_state(STATE_LOAD, 400, reached);
                if (!reached)
                    fail("no capture after restart");
                check_capture();
                expect_write(12'h004, 32'd2, 2'b00);
            end
        end
    endtask

    // missing strobe, misaligned start
    task automatic test_errors();
        logic [31:0] status;
        bit reached;
        strobe_muted[1] = 1'b1;
        expect_write(12'h004, 32'd1, 2'b00);
        while (dut.busy)
            @(posedge core_clk);
        if ($realtime - write_accept_time < 2048.0 * CORE_PERIOD || $realtime - write_accept_time > 2052.0 * CORE_PERIOD)
            fail($sformatf("timeout %0.1f cycles after START", ($realtime - write_accept_time) / CORE_PERIOD));
        read_register(12'h008, status);
        if (status[5:0] != 6'b001000)
            fail($sformatf("status %h, timeout expected", status));
        strobe_muted[1] = 1'b0;
        expect_read(12'h00C, 32'd1, 2'b00);
        expect_write(12'h00C, 32'd1, 2'b00);

        // YQ's next strobes come 13 lane cycles late, after the set is accepted
        expect_write(12'h004, 32'd1, 2'b00);
        wait_state(STATE_ARM_WAIT, 200, reached);
        shift_from_period[3] = period_of(3, lane_cycle[3]) + 1;
        next_strobe_shift[3] = 13;
        wait_idle(100, status);
        if (status[5:0] != 6'b010000)
            fail($sformatf("status %h, alignment error expected", status));
        shift_from_period[3] = -1;
        next_strobe_shift[3] = 0;
    endtask

    string test_name;

    initial begin
        for (int lane = 0; lane < 4; lane++) begin
            strobe_cycle[lane] = 0;
            lane_stopped[lane] = 1'b0;
            strobe_muted[lane] = 1'b0;
            strobe_forced[lane] = 1'b0;
            shift_from_period[lane] = -1;
            next_strobe_shift[lane] = 0;
            strobe_pin_time[lane] = 0.0;
            strobe_pin_cycle[lane] = 0;
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("test=%s", test_name))
            test_name = "map";
        reset_all();
        if ($isunknown({est_valid, irq, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out}))
            fail("control output unknown after reset");
        if ($isunknown({dut.arm, dut.busy, dut.running, dut.lane_done, dut.lane_start_toggle, dut.lane_strobe_toggle, dut.capture_write_enable}))
            fail("control state unknown after reset");
        case (test_name)
            "map": test_map();
            "align": test_align();
            "record": test_record();
            "pilot": test_pilot();
            "phases": test_phases();
            "restart": test_restart();
            "errors": test_errors();
            "interrupt": test_interrupt();
            default: fail({"unknown test ", test_name});
        endcase
        if (errors == 0)
            $display("UNIT PASS %s", test_name);
        else
            $display("UNIT FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

    initial begin
        #2000000;
        fail("watchdog");
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
