// AXI4-Lite registers of the block. The slave runs on axi_clk; the core half takes its requests in
// the first core cycle of an axi_clk cycle, acts on CTRL and IRQ_STATUS, reads and merges pilot
// store words while idle and reads the peak store when the peak searches leave the port free.
module rumilly_axi_regs #(
    parameter int BUTTERFLIES = 2
) (
    input  logic        core_clock,
    input  logic        core_reset,
    input  logic        axi_clock,
    input  logic        axi_reset,

    // AXI4-Lite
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

    // acquisition control
    output logic        start,
    output logic        abort,
    input  logic        busy,
    input  logic        record_waiting,
    input  logic        status_done,
    input  logic        status_timeout,
    input  logic        status_align_error,
    input  logic        status_aborted,
    input  logic        page,
    input  logic [3:0]  running,
    input  logic        acquisition_end,
    input  logic [15:0] cycles,
    input  logic        record_post,
    input  logic [63:0] record,

    // pilot store, while idle
    output logic        pilot_enable,
    output logic        pilot_write,
    output logic [7:0]  pilot_address,
    output logic [63:0] pilot_write_data,
    input  logic [63:0] pilot_read_data,

    // peak store reads
    output logic        peak_request,
    input  logic        peak_grant,
    output logic [6:0]  peak_address,
    input  logic [63:0] peak_read_data
);

    typedef enum logic [2:0] {
        SERVE_IDLE,
        PILOT_READ,
        PILOT_WRITE,
        PEAK_WAIT,
        PEAK_READ
    } serve_type;

    serve_type   serve;
    logic        phase_toggle;
    logic        phase_toggle_seen;
    logic        phase;
    logic        request;
    logic        request_write;
    logic [11:0] request_address;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;
    logic        request_clearable;
    logic        response_toggle;
    logic        response_error;
    logic [31:0] response_data;
    logic        take;
    logic        pilot_space;
    logic        peak_space;
    logic        ctrl_write;
    logic        start_bit;
    logic        abort_bit;
    logic        start_refused;
    logic        irq_clear;
    logic        irq_status;
    logic [63:0] last_record;
    logic [11:0] status;
    logic [31:0] pilot_half;
    logic [31:0] pilot_merged;

    assign status = {running, 1'b0, page, status_aborted, status_align_error, status_timeout, status_done, record_waiting, busy};

    rumilly_axi_slave #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_slave (
        .clock             (axi_clock),
        .reset             (axi_reset),
        .core_reset        (core_reset),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .irq               (irq),
        .status            (status),
        .irq_status        (irq_status),
        .cycles            (cycles),
        .record            (last_record),
        .phase_toggle      (phase_toggle),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .request_strobe    (request_strobe),
        .request_clearable (request_clearable),
        .response_toggle   (response_toggle),
        .response_error    (response_error),
        .response_data     (response_data)
    );

    // axi_clk phase, derived anew in every core cycle
    always_ff @(posedge core_clock) begin
        phase_toggle_seen <= phase_toggle;
    end

    assign phase = phase_toggle ^ phase_toggle_seen;
    assign take = request && phase && serve == SERVE_IDLE;

    // request decode
    assign pilot_space = request_address[11];
    assign peak_space = request_address[11:10] == 2'b01;
    assign ctrl_write = request_address[4:2] == 3'd1;
    assign start_bit = request_data[0];
    assign abort_bit = request_data[1];
    assign start_refused = start_bit && !abort_bit && (busy || record_waiting);

    // commands, ABORT taking precedence
    assign start = take && !pilot_space && !peak_space && ctrl_write && start_bit && !abort_bit && !busy && !record_waiting;
    assign abort = take && !pilot_space && !peak_space && ctrl_write && abort_bit;
    assign irq_clear = take && !pilot_space && !peak_space && !ctrl_write && request_data[0] && request_clearable;

    // pilot store: read the word, then write it back merged by WSTRB
    assign pilot_enable = (take && pilot_space && !busy) || serve == PILOT_WRITE;
    assign pilot_write = serve == PILOT_WRITE;
    assign pilot_address = request_address[9:2];
    assign pilot_half = request_address[10] ? pilot_read_data[63:32] : pilot_read_data[31:0];

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_merge
        assign pilot_merged[8*byte_index +: 8] = request_strobe[byte_index] ? request_data[8*byte_index +: 8] : pilot_half[8*byte_index +: 8];
    end

    assign pilot_write_data = request_address[10] ? {pilot_merged, pilot_read_data[31:0]} : {pilot_read_data[63:32], pilot_merged};

    // peak store reads wait for a free port
    assign peak_request = serve == PEAK_WAIT;
    assign peak_address = request_address[9:3];

    // request service
    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            serve <= SERVE_IDLE;
            response_toggle <= 1'b0;
        end else begin
            case (serve)
                SERVE_IDLE: begin
                    if (take) begin
                        if (pilot_space && !busy)
                            serve <= request_write ? PILOT_WRITE : PILOT_READ;
                        else if (peak_space)
                            serve <= PEAK_WAIT;
                        else begin
                            response_toggle <= ~response_toggle;
                            response_error <= pilot_space || (ctrl_write && start_refused);
                            response_data <= 32'd0;
                        end
                    end
                end

                PILOT_READ: begin
                    serve <= SERVE_IDLE;
                    response_toggle <= ~response_toggle;
                    response_error <= 1'b0;
                    response_data <= pilot_half;
                end

                PILOT_WRITE: begin
                    serve <= SERVE_IDLE;
                    response_toggle <= ~response_toggle;
                    response_error <= 1'b0;
                end

                PEAK_WAIT: begin
                    if (peak_grant)
                        serve <= PEAK_READ;
                end

                PEAK_READ: begin
                    serve <= SERVE_IDLE;
                    response_toggle <= ~response_toggle;
                    response_error <= 1'b0;
                    response_data <= request_address[2] ? peak_read_data[63:32] : peak_read_data[31:0];
                end
            endcase
        end
    end

    // IRQ_STATUS, an end wins over a clear
    always_ff @(posedge core_clock) begin
        if (core_reset)
            irq_status <= 1'b0;
        else
            irq_status <= acquisition_end || (irq_status && !irq_clear);
    end

    // last record posted
    always_ff @(posedge core_clock) begin
        if (core_reset)
            last_record <= 64'd0;
        else if (record_post)
            last_record <= record;
    end

endmodule
