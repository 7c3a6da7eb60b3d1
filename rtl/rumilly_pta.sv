module rumilly_pta #(
    parameter int BUTTERFLIES = 2
) (
    // core clock, reset and estimate record (east)
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        est_valid,
    input  logic        est_ready,
    output logic [63:0] est_data,

    // converter lanes (west, XI to YQ from south to north)
    input  logic        lclk_xi,
    input  logic [31:0] lane_xi_data,
    input  logic        lane_xi_sync,
    input  logic        lclk_xq,
    input  logic [31:0] lane_xq_data,
    input  logic        lane_xq_sync,
    input  logic        lclk_yi,
    input  logic [31:0] lane_yi_data,
    input  logic        lane_yi_sync,
    input  logic        lclk_yq,
    input  logic [31:0] lane_yq_data,
    input  logic        lane_yq_sync,

    // AXI4-Lite (north)
    input  logic        axi_clk,
    input  logic        axi_aresetn,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        irq,

    // test (south)
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

endmodule
