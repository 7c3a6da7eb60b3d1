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

    localparam int POINTS = 2 * BUTTERFLIES;
    localparam int TWIDDLE_PORTS = BUTTERFLIES;

    // lane order: 0 XI, 1 XQ, 2 YI, 3 YQ
    logic [3:0]        lane_pin_clock;
    logic [3:0][31:0]  lane_pin_data;
    logic [3:0]        lane_pin_sync;
    logic [3:0]        lane_clock;
    logic [3:0]        lane_reset;
    logic [3:0]        lane_strobe_toggle;
    logic [3:0]        lane_heartbeat_toggle;
    logic [3:0]        lane_start_toggle;
    logic [3:0]        lane_done;
    logic [3:0]        capture_write_enable;
    logic [3:0][6:0]   capture_write_address;
    logic [3:0][63:0]  capture_write_data;
    logic [3:0]        capture_read_enable;
    logic [3:0][6:0]   capture_read_address;
    logic [3:0][63:0]  capture_read_data;

    logic              axi_clock;
    logic              axi_reset;
    logic              core_reset;
    logic              unit_reset;

    // acquisition control
    logic              arm;
    logic              start;
    logic              abort;
    logic              busy;
    logic              status_done;
    logic              status_timeout;
    logic              status_align_error;
    logic              status_aborted;
    logic              page;
    logic [3:0]        running;
    logic              acquisition_end;
    logic [15:0]       cycles;
    logic              loader_start;
    logic [1:0]        window;
    logic              pass_start;
    logic [1:0]        pass_kind;
    logic              window_start;
    logic              unit_flush;
    logic              estimator_clear;
    logic              estimator_compute;
    logic              record_valid;
    logic              record_post;
    logic [63:0]       record;
    logic              record_waiting;

    // per polarization, 0 X and 1 Y
    logic [1:0]                                loader_done;
    logic [1:0]                                load_write;
    logic [1:0][5:0]                           load_address;
    logic [1:0][255:0]                         load_data;
    logic [1:0]                                pass_done;
    logic [1:0][TWIDDLE_PORTS-1:0][7:0]        twiddle_index;
    logic [TWIDDLE_PORTS-1:0][31:0]            twiddle_value;
    logic [1:0]                                engine_pilot_read;
    logic [1:0][7:0]                           engine_pilot_address;
    logic [1:0]                                out_valid;
    logic [1:0][POINTS-1:0][8:0]               out_lag;
    logic [1:0][POINTS-1:0][31:0]              out_value;
    logic [1:0]                                out_last;
    logic [1:0]                                store_request;
    logic [1:0]                                store_grant;
    logic [1:0][5:0]                           store_address;
    logic [1:0][63:0]                          store_data;
    logic [1:0]                                top_valid;
    logic [1:0][2:0]                           top_window;
    logic [1:0][8:0]                           top_lag;
    logic [1:0][31:0]                          top_magnitude;
    logic [1:0]                                search_busy;

    // pilot and peak stores
    logic              axi_pilot_enable;
    logic              axi_pilot_write;
    logic [7:0]        axi_pilot_address;
    logic [63:0]       axi_pilot_write_data;
    logic              pilot_enable;
    logic              pilot_write;
    logic [7:0]        pilot_address;
    logic [63:0]       pilot_read_data;
    logic              axi_peak_request;
    logic              axi_peak_grant;
    logic [6:0]        axi_peak_address;
    logic              peak_enable;
    logic              peak_write;
    logic [6:0]        peak_address;
    logic [63:0]       peak_write_data;
    logic [63:0]       peak_read_data;

    // scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // clock roots and domain resets
    rumilly_reset_sync u_core_reset_sync (
        .clock     (core_clk),
        .reset_n   (core_rst_n),
        .scan_mode (scan_mode),
        .reset     (core_reset)
    );

    rumilly_clock_mux u_axi_clock_mux (
        .functional_clock (axi_clk),
        .test_clock       (core_clk),
        .select_test      (scan_mode),
        .clock            (axi_clock)
    );

    rumilly_reset_sync u_axi_reset_sync (
        .clock     (axi_clock),
        .reset_n   (axi_aresetn),
        .scan_mode (scan_mode),
        .reset     (axi_reset)
    );

    // lanes
    assign lane_pin_clock = {lclk_yq, lclk_yi, lclk_xq, lclk_xi};
    assign lane_pin_data = {lane_yq_data, lane_yi_data, lane_xq_data, lane_xi_data};
    assign lane_pin_sync = {lane_yq_sync, lane_yi_sync, lane_xq_sync, lane_xi_sync};

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        rumilly_clock_mux u_clock_mux (
            .functional_clock (lane_pin_clock[lane]),
            .test_clock       (core_clk),
            .select_test      (scan_mode),
            .clock            (lane_clock[lane])
        );

        rumilly_reset_sync u_reset_sync (
            .clock     (lane_clock[lane]),
            .reset_n   (core_rst_n),
            .scan_mode (scan_mode),
            .reset     (lane_reset[lane])
        );

        rumilly_lane_capture u_capture (
            .clock            (lane_clock[lane]),
            .reset            (lane_reset[lane]),
            .lane_data        (lane_pin_data[lane]),
            .lane_sync        (lane_pin_sync[lane]),
            .arm              (arm),
            .strobe_toggle    (lane_strobe_toggle[lane]),
            .heartbeat_toggle (lane_heartbeat_toggle[lane]),
            .start_toggle     (lane_start_toggle[lane]),
            .done             (lane_done[lane]),
            .write_enable     (capture_write_enable[lane]),
            .write_address    (capture_write_address[lane]),
            .write_data       (capture_write_data[lane])
        );

        rumilly_sram_capture u_buffer (
            .write_clk     (lane_clock[lane]),
            .write_enable  (capture_write_enable[lane]),
            .write_address (capture_write_address[lane]),
            .write_data    (capture_write_data[lane]),
            .read_clk      (core_clk),
            .read_enable   (capture_read_enable[lane]),
            .read_address  (capture_read_address[lane]),
            .read_data     (capture_read_data[lane])
        );
    end

    // acquisition control
    rumilly_acq_ctrl u_control (
        .clock                 (core_clk),
        .reset                 (core_reset),
        .start                 (start),
        .abort                 (abort),
        .lane_strobe_toggle    (lane_strobe_toggle),
        .lane_heartbeat_toggle (lane_heartbeat_toggle),
        .lane_start_toggle     (lane_start_toggle),
        .lane_done             (lane_done),
        .arm                   (arm),
        .loader_start          (loader_start),
        .window                (window),
        .loader_done_x         (loader_done[0]),
        .loader_done_y         (loader_done[1]),
        .pass_start            (pass_start),
        .pass_kind             (pass_kind),
        .pass_done_x           (pass_done[0]),
        .pass_done_y           (pass_done[1]),
        .window_start          (window_start),
        .unit_flush            (unit_flush),
        .top_valid_x           (top_valid[0]),
        .top_valid_y           (top_valid[1]),
        .search_busy_x         (search_busy[0]),
        .search_busy_y         (search_busy[1]),
        .estimator_clear       (estimator_clear),
        .estimator_compute     (estimator_compute),
        .record_valid          (record_valid),
        .record_post           (record_post),
        .record_visible        (est_valid),
        .busy                  (busy),
        .status_done           (status_done),
        .status_timeout        (status_timeout),
        .status_align_error    (status_align_error),
        .status_aborted        (status_aborted),
        .page                  (page),
        .running               (running),
        .acquisition_end       (acquisition_end),
        .cycles                (cycles)
    );

    // An ABORT during processing clears the transform units, because a pass has no stop command.
    assign unit_reset = core_reset | unit_flush;

    // transform, one unit set per polarization
    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
        rumilly_fft_loader u_loader (
            .clock                 (core_clk),
            .reset                 (unit_reset),
            .start                 (loader_start),
            .window                (window),
            .done                  (loader_done[polarization]),
            .capture_read_enable_i (capture_read_enable[2 * polarization]),
            .capture_read_enable_q (capture_read_enable[2 * polarization + 1]),
            .capture_read_address  (capture_read_address[2 * polarization]),
            .capture_read_data_i   (capture_read_data[2 * polarization]),
            .capture_read_data_q   (capture_read_data[2 * polarization + 1]),
            .load_write            (load_write[polarization]),
            .load_address          (load_address[polarization]),
            .load_data             (load_data[polarization])
        );

        assign capture_read_address[2 * polarization + 1] = capture_read_address[2 * polarization];

        rumilly_fft_engine #(
            .BUTTERFLIES (BUTTERFLIES)
        ) u_engine (
            .clock         (core_clk),
            .reset         (unit_reset),
            .test_enable   (scan_en),
            .pass_start    (pass_start),
            .pass_kind     (pass_kind),
            .pass_done     (pass_done[polarization]),
            .load_write    (load_write[polarization]),
            .load_address  (load_address[polarization]),
            .load_data     (load_data[polarization]),
            .twiddle_index (twiddle_index[polarization]),
            .twiddle_value (twiddle_value),
            .pilot_read    (engine_pilot_read[polarization]),
            .pilot_address (engine_pilot_address[polarization]),
            .pilot_data    (pilot_read_data),
            .out_valid     (out_valid[polarization]),
            .out_lag       (out_lag[polarization]),
            .out_value     (out_value[polarization]),
            .out_last      (out_last[polarization])
        );

        rumilly_peak_search #(
            .BUTTERFLIES  (BUTTERFLIES),
            .POLARIZATION (polarization)
        ) u_search (
            .clock         (core_clk),
            .reset         (unit_reset),
            .window_start  (window_start),
            .window        (window),
            .in_valid      (out_valid[polarization]),
            .in_lag        (out_lag[polarization]),
            .in_value      (out_value[polarization]),
            .in_last       (out_last[polarization]),
            .store_request (store_request[polarization]),
            .store_grant   (store_grant[polarization]),
            .store_address (store_address[polarization]),
            .store_data    (store_data[polarization]),
            .top_valid     (top_valid[polarization]),
            .top_window    (top_window[polarization]),
            .top_lag       (top_lag[polarization]),
            .top_magnitude (top_magnitude[polarization]),
            .busy          (search_busy[polarization])
        );
    end

    // The engines run in lockstep, so X's twiddle index serves both.
    rumilly_twiddle_rom #(
        .PORTS (TWIDDLE_PORTS)
    ) u_twiddle_rom (
        .clock (core_clk),
        .index (twiddle_index[0]),
        .value (twiddle_value)
    );

    // estimate record
    rumilly_estimator u_estimator (
        .clock           (core_clk),
        .reset           (core_reset),
        .clear           (estimator_clear),
        .top_valid_x     (top_valid[0]),
        .top_window_x    (top_window[0]),
        .top_lag_x       (top_lag[0]),
        .top_magnitude_x (top_magnitude[0]),
        .top_valid_y     (top_valid[1]),
        .top_window_y    (top_window[1]),
        .top_lag_y       (top_lag[1]),
        .top_magnitude_y (top_magnitude[1]),
        .compute         (estimator_compute),
        .record_valid    (record_valid),
        .record          (record)
    );

    rumilly_record_port u_record_port (
        .clock     (core_clk),
        .reset     (core_reset),
        .post      (record_post),
        .record    (record),
        .est_valid (est_valid),
        .est_ready (est_ready),
        .est_data  (est_data),
        .waiting   (record_waiting)
    );

    // registers
    rumilly_axi_regs #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_registers (
        .core_clock         (core_clk),
        .core_reset         (core_reset),
        .axi_clock          (axi_clock),
        .axi_reset          (axi_reset),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .irq                (irq),
        .start              (start),
        .abort              (abort),
        .busy               (busy),
        .record_waiting     (record_waiting),
        .status_done        (status_done),
        .status_timeout     (status_timeout),
        .status_align_error (status_align_error),
        .status_aborted     (status_aborted),
        .page               (page),
        .running            (running),
        .acquisition_end    (acquisition_end),
        .cycles             (cycles),
        .record_post        (record_post),
        .record             (record),
        .pilot_enable       (axi_pilot_enable),
        .pilot_write        (axi_pilot_write),
        .pilot_address      (axi_pilot_address),
        .pilot_write_data   (axi_pilot_write_data),
        .pilot_read_data    (pilot_read_data),
        .peak_request       (axi_peak_request),
        .peak_grant         (axi_peak_grant),
        .peak_address       (axi_peak_address),
        .peak_read_data     (peak_read_data)
    );

    // pilot store: the engines while busy, the registers while idle
    assign pilot_enable = busy ? engine_pilot_read[0] : axi_pilot_enable;
    assign pilot_write = !busy && axi_pilot_write;
    assign pilot_address = busy ? engine_pilot_address[0] : axi_pilot_address;

    rumilly_sram_pilot u_pilot_store (
        .clk        (core_clk),
        .enable     (pilot_enable),
        .write      (pilot_write),
        .address    (pilot_address),
        .write_data (axi_pilot_write_data),
        .read_data  (pilot_read_data)
    );

    // peak store: X search, then Y search, then register reads
    assign store_grant[0] = store_request[0];
    assign store_grant[1] = store_request[1] && !store_request[0];
    assign axi_peak_grant = axi_peak_request && !store_request[0] && !store_request[1];
    assign peak_enable = store_request[0] || store_request[1] || axi_peak_request;
    assign peak_write = store_request[0] || store_request[1];
    assign peak_address = store_request[0] ? {page, store_address[0]} : store_request[1] ? {page, store_address[1]} : axi_peak_address;
    assign peak_write_data = store_request[0] ? store_data[0] : store_data[1];

    rumilly_sram_peak u_peak_store (
        .clk        (core_clk),
        .enable     (peak_enable),
        .write      (peak_write),
        .address    (peak_address),
        .write_data (peak_write_data),
        .read_data  (peak_read_data)
    );

endmodule
