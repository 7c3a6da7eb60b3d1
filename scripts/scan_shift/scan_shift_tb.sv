`timescale 1ns / 1ps

// Shift mode on a netlist, with core_clk at 200 MHz as the only running clock
module scan_shift_tb;

    import scan_chains::*;

    localparam realtime PERIOD = 5ns;
    localparam int MAX_DELAY = max_delay();
    localparam int CYCLES = 2 * MAX_DELAY + 64;

    function automatic int max_delay();
        int longest = 0;
        for (int i = 0; i < COUNT; i++)
            if (DELAY[i] > longest)
                longest = DELAY[i];
        return longest;
    endfunction

    logic        core_clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        lclk_xi = 1'b0;
    logic        lclk_xq = 1'b0;
    logic        lclk_yi = 1'b0;
    logic        lclk_yq = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        axi_aresetn = 1'b1;
    logic        scan_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;
    logic [31:0] lane_xi_data = '0;
    logic [31:0] lane_xq_data = '0;
    logic [31:0] lane_yi_data = '0;
    logic [31:0] lane_yq_data = '0;
    logic        lane_xi_sync = 1'b0;
    logic        lane_xq_sync = 1'b0;
    logic        lane_yi_sync = 1'b0;
    logic        lane_yq_sync = 1'b0;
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

    rumilly_pta dut (.*);

    // Only core_clk runs: a chain that shifts needs its root mux to have picked core_clk.
    always #(PERIOD / 2) core_clk = ~core_clk;

    logic [15:0] sent [CYCLES];
    logic [15:0] seen [CYCLES];

    initial begin
        int failures;
        int mismatches;
        int first;

        // scan_out is read just before scan_in changes, a quarter cycle after the rising edge, so that a
        // falling-edge chain takes as many cycles as a rising-edge one.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(posedge core_clk);
            #(PERIOD / 5);
            seen[cycle] = scan_out;
            #(PERIOD / 20);
            sent[cycle] = 16'($urandom());
            scan_in = sent[cycle];
        end

        // each chain's output against its input
        failures = 0;
        for (int i = 0; i < COUNT; i++) begin
            mismatches = 0;
            first = -1;
            for (int cycle = DELAY[i]; cycle < CYCLES; cycle++) begin
                if (seen[cycle][i] !== (sent[cycle - DELAY[i]][i] ^ INVERTS[i])) begin
                    mismatches++;
                    if (first < 0)
                        first = cycle;
                end
            end
            if (mismatches) begin
                $display("FAIL  chain %0d: %0d of %0d bits wrong after %0d flops, first in cycle %0d (%b for %b)",
                         i, mismatches, CYCLES - DELAY[i], LENGTH[i], first, seen[first][i],
                         sent[first - DELAY[i]][i] ^ INVERTS[i]);
                failures++;
            end else begin
                $display("pass  chain %0d: %0d bits through %0d flops", i, CYCLES - DELAY[i], LENGTH[i]);
            end
        end

        if (failures) begin
            $display("scan_shift: %0d of %0d chains fail", failures, COUNT);
            $error("scan chains fail");
        end else begin
            $display("scan_shift: %0d chains pass", COUNT);
        end
        $finish;
    end

endmodule
