// Deliberately broken chains: chain 3 has its scan enable tied low, chain 5 runs on a lane clock
// that shift mode never starts, and chain 7 ends through a latch on such a clock, which never opens.
module rumilly_pta (core_clk, core_rst_n, est_valid, est_ready, est_data,
    lclk_xi, lane_xi_data, lane_xi_sync, lclk_xq, lane_xq_data, lane_xq_sync,
    lclk_yi, lane_yi_data, lane_yi_sync, lclk_yq, lane_yq_data, lane_yq_sync,
    axi_clk, axi_aresetn, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready,
    s_axi_wdata, s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid,
    s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp, irq,
    scan_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 output est_valid;
 input est_ready;
 output [63:0] est_data;
 input lclk_xi;
 input [31:0] lane_xi_data;
 input lane_xi_sync;
 input lclk_xq;
 input [31:0] lane_xq_data;
 input lane_xq_sync;
 input lclk_yi;
 input [31:0] lane_yi_data;
 input lane_yi_sync;
 input lclk_yq;
 input [31:0] lane_yq_data;
 input lane_yq_sync;
 input axi_clk;
 input axi_aresetn;
 input s_axi_awvalid;
 output s_axi_awready;
 input [11:0] s_axi_awaddr;
 input s_axi_wvalid;
 output s_axi_wready;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 output s_axi_bvalid;
 input s_axi_bready;
 output [1:0] s_axi_bresp;
 input s_axi_arvalid;
 output s_axi_arready;
 input [11:0] s_axi_araddr;
 output s_axi_rvalid;
 input s_axi_rready;
 output [31:0] s_axi_rdata;
 output [1:0] s_axi_rresp;
 output irq;
 input scan_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 wire lockup_7_d;

 SDFHx1_ASAP7_75t_L flop_0 (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(core_clk),
    .QN(scan_out[1]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(core_clk),
    .QN(scan_out[2]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L flop_3 (.CLK(core_clk),
    .QN(scan_out[3]),
    .D(1'b0),
    .SE(1'b0),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L flop_4 (.CLK(core_clk),
    .QN(scan_out[4]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L flop_5 (.CLK(lclk_xi),
    .QN(scan_out[5]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L flop_6 (.CLK(core_clk),
    .QN(scan_out[6]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L flop_7 (.CLK(core_clk),
    .QN(lockup_7_d),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[7]));
 DHLx1_ASAP7_75t_L lockup_7 (.CLK(lclk_xq),
    .D(lockup_7_d),
    .Q(scan_out[7]));
 SDFHx1_ASAP7_75t_L flop_8 (.CLK(core_clk),
    .QN(scan_out[8]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L flop_9 (.CLK(core_clk),
    .QN(scan_out[9]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L flop_10 (.CLK(core_clk),
    .QN(scan_out[10]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_L flop_11 (.CLK(core_clk),
    .QN(scan_out[11]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_L flop_12 (.CLK(core_clk),
    .QN(scan_out[12]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L flop_13 (.CLK(core_clk),
    .QN(scan_out[13]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_L flop_14 (.CLK(core_clk),
    .QN(scan_out[14]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_L flop_15 (.CLK(core_clk),
    .QN(scan_out[15]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[15]));
endmodule
