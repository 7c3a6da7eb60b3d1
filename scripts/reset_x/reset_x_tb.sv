`timescale 1ns / 1fs

// Both resets at their minimum length from an unknown state, then the control outputs while idle
module reset_x_tb;

    localparam realtime CORE_PERIOD = 0.94118ns;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int IDLE_CYCLES = 400;
    localparam int LANE_PERIOD_PS [4] = '{941, 943, 939, 945};
    localparam int LANE_START_PS [4] = '{100, 250, 400, 50};

    logic        core_clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        axi_aresetn = 1'b0;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;
    logic [3:0]  lane_clock = '0;
    logic [3:0][31:0] lane_data;
    logic [3:0]  lane_sync = '0;
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_wvalid = 1'b0;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    wire         irq;
    logic        est_ready = 1'b0;
    wire         est_valid;
    wire  [63:0] est_data;

    rumilly_pta dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .est_valid     (est_valid),
        .est_ready     (est_ready),
        .est_data      (est_data),
        .lclk_xi       (lane_clock[0]),
        .lane_xi_data  (lane_data[0]),
        .lane_xi_sync  (lane_sync[0]),
        .lclk_xq       (lane_clock[1]),
        .lane_xq_data  (lane_data[1]),
        .lane_xq_sync  (lane_sync[1]),
        .lclk_yi       (lane_clock[2]),
        .lane_yi_data  (lane_data[2]),
        .lane_yi_sync  (lane_sync[2]),
        .lclk_yq       (lane_clock[3]),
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

    // clocks: axi_clk edge-aligned at half the rate, lanes free-running
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(CORE_PERIOD) axi_clk = ~axi_clk;

    // The converters keep sending while the block is idle: fresh data every half lane cycle, and
    // the strobe on both edges of one lane cycle in 32.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        initial begin
            int cycle;
            cycle = 0;
            lane_data[lane] = $urandom();
            #(LANE_START_PS[lane] * 1ps);
            forever begin
                lane_clock[lane] = 1'b1;
                #(LANE_PERIOD_PS[lane] * 1ps / 4);
                lane_data[lane] = $urandom();
                #(LANE_PERIOD_PS[lane] * 1ps / 4);
                lane_clock[lane] = 1'b0;
                #(LANE_PERIOD_PS[lane] * 1ps / 4);
                lane_data[lane] = $urandom();
                cycle++;
                lane_sync[lane] = cycle % 32 == 0;
                #(LANE_PERIOD_PS[lane] * 1ps / 4);
            end
        end
    end

    typedef struct {
        string name;
        int    first_unknown;
    } watch_t;

    watch_t control [7];
    watch_t data [4];

    function automatic logic [6:0] control_values();
        return {est_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq};
    endfunction

    initial begin
        logic [6:0] controls;
        int failures;

        control = '{'{"est_valid", -1}, '{"s_axi_awready", -1}, '{"s_axi_wready", -1}, '{"s_axi_bvalid", -1},
                    '{"s_axi_arready", -1}, '{"s_axi_rvalid", -1}, '{"irq", -1}};
        data = '{'{"est_data", -1}, '{"s_axi_rdata", -1}, '{"s_axi_rresp", -1}, '{"s_axi_bresp", -1}};

        // Both resets are low from the start. 16 core_clk cycles are 8 axi_clk cycles, so they rise
        // together, at a falling edge of both clocks.
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
        axi_aresetn = 1'b1;

        // idle, sampled in the middle of every core_clk cycle from the release on
        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            controls = control_values();
            for (int i = 0; i < 7; i++)
                if ($isunknown(controls[6 - i]) && control[i].first_unknown < 0)
                    control[i].first_unknown = cycle;
            if ($isunknown(est_data) && data[0].first_unknown < 0)
                data[0].first_unknown = cycle;
            if ($isunknown(s_axi_rdata) && data[1].first_unknown < 0)
                data[1].first_unknown = cycle;
            if ($isunknown(s_axi_rresp) && data[2].first_unknown < 0)
                data[2].first_unknown = cycle;
            if ($isunknown(s_axi_bresp) && data[3].first_unknown < 0)
                data[3].first_unknown = cycle;
            #(CORE_PERIOD);
        end

        failures = 0;
        foreach (control[i]) begin
            if (control[i].first_unknown >= 0) begin
                $display("FAIL  %s is unknown %0d core_clk cycles after reset", control[i].name, control[i].first_unknown);
                failures++;
            end else begin
                $display("pass  %s known for %0d core_clk cycles after reset", control[i].name, IDLE_CYCLES);
            end
        end
        foreach (data[i])
            if (data[i].first_unknown >= 0)
                $display("note  %s is unknown %0d cycles after reset, a data output that its valid qualifies",
                         data[i].name, data[i].first_unknown);

        if (failures) begin
            $display("reset_x: %0d of 7 control outputs unknown after reset", failures);
            $error("control outputs unknown after reset");
        end else begin
            $display("reset_x: 7 control outputs known after reset");
        end
        $finish;
    end

endmodule
