// AXI4-Lite slave on axi_clk. It serves one transfer at a time: ID, the register reads and
// IRQ_ENABLE here, the commands and both stores through a request that the core takes in the
// core cycle marked by the phase toggle and answers with a response toggle.
module rumilly_axi_slave #(
    parameter int BUTTERFLIES = 2
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        core_reset,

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

    // core registers, levels on core_clk
    input  logic [11:0] status,
    input  logic        irq_status,
    input  logic [15:0] cycles,
    input  logic [63:0] record,

    // requests to the core
    output logic        phase_toggle,
    output logic        request,
    output logic        request_write,
    output logic [11:0] request_address,
    output logic [31:0] request_data,
    output logic [3:0]  request_strobe,
    output logic        request_clearable,
    input  logic        response_toggle,
    input  logic        response_error,
    input  logic [31:0] response_data
);

    localparam logic [31:0] ID_VALUE = {16'h5054, 8'h01, 4'h0, 4'(BUTTERFLIES)};

    localparam logic [2:0] INDEX_CTRL = 3'd1;
    localparam logic [2:0] INDEX_IRQ_STATUS = 3'd3;
    localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd4;

    typedef enum logic [1:0] {
        IDLE,
        ACCEPT,
        WAIT,
        RESPOND
    } state_type;

    state_type   state;
    logic        irq_enable;
    logic        response_seen;
    logic        register_space;
    logic        peak_space;
    logic        pilot_space;
    logic [2:0]  register_index;
    logic        to_core;
    logic        local_error;
    logic [31:0] local_data;
    logic        finish;
    logic        finish_error;
    logic [31:0] finish_data;
    logic [1:0]  response_code;

    // address decode
    assign register_space = request_address[11:5] == 7'd0;
    assign peak_space = request_address[11:10] == 2'b01;
    assign pilot_space = request_address[11];
    assign register_index = request_address[4:2];

    always_comb begin
        if (request_write) begin
            to_core = pilot_space || (register_space && (register_index == INDEX_CTRL || register_index == INDEX_IRQ_STATUS));
            local_error = !(register_space && register_index == INDEX_IRQ_ENABLE);
        end else begin
            to_core = pilot_space || peak_space;
            local_error = !register_space;
        end

        // an address off the word grid goes no further
        if (request_address[1:0] != 2'b00) begin
            to_core = 1'b0;
            local_error = 1'b1;
        end
    end

    // register reads
    always_comb begin
        case (register_index)
            3'd0: local_data = ID_VALUE;
            3'd2: local_data = {20'd0, status};
            3'd3: local_data = {31'd0, irq_status};
            3'd4: local_data = {31'd0, irq_enable};
            3'd5: local_data = {16'd0, cycles};
            3'd6: local_data = record[31:0];
            3'd7: local_data = record[63:32];
            default: local_data = 32'd0;
        endcase
    end

    // Any transfer still open while the core is in reset ends with SLVERR.
    always_comb begin
        finish = 1'b0;
        finish_error = 1'b0;
        finish_data = local_data;
        if (state == ACCEPT) begin
            if (core_reset) begin
                finish = 1'b1;
                finish_error = 1'b1;
            end else if (!to_core) begin
                finish = 1'b1;
                finish_error = local_error;
            end
        end else if (state == WAIT) begin
            finish_data = response_data;
            if (core_reset) begin
                finish = 1'b1;
                finish_error = 1'b1;
            end else if (response_toggle != response_seen) begin
                finish = 1'b1;
                finish_error = response_error;
            end
        end
    end

    // transfer sequence
    always_ff @(posedge clock) begin
        if (reset) begin
            state <= IDLE;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            response_code <= 2'b00;
            request <= 1'b0;
            irq_enable <= 1'b0;
        end else begin
            request <= 1'b0;
            case (state)
                IDLE: begin
                    if (!core_reset) begin
                        if (s_axi_awvalid && s_axi_wvalid) begin
                            state <= ACCEPT;
                            s_axi_awready <= 1'b1;
                            s_axi_wready <= 1'b1;
                        end else if (s_axi_arvalid) begin
                            state <= ACCEPT;
                            s_axi_arready <= 1'b1;
                        end
                    end
                end

                ACCEPT: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready <= 1'b0;
                    s_axi_arready <= 1'b0;
                    if (!finish) begin
                        state <= WAIT;
                        request <= 1'b1;
                    end else if (request_write && !finish_error)
                        irq_enable <= request_data[0];
                end

                RESPOND: begin
                    if (request_write ? s_axi_bready : s_axi_rready) begin
                        state <= IDLE;
                        s_axi_bvalid <= 1'b0;
                        s_axi_rvalid <= 1'b0;
                    end
                end
            endcase

            if (finish) begin
                state <= RESPOND;
                s_axi_bvalid <= request_write;
                s_axi_rvalid <= !request_write;
                response_code <= {finish_error, 1'b0};
            end
        end
    end

    assign s_axi_bresp = response_code;
    assign s_axi_rresp = response_code;

    // Transfer fields, held until the next transfer. IRQ_STATUS as it stands at the accept lets
    // the core keep an end that comes while the clear is on its way.
    always_ff @(posedge clock) begin
        if (state == IDLE) begin
            request_write <= s_axi_awvalid && s_axi_wvalid;
            request_address <= (s_axi_awvalid && s_axi_wvalid) ? s_axi_awaddr : s_axi_araddr;
            request_data <= s_axi_wdata;
            request_strobe <= s_axi_wstrb;
            request_clearable <= irq_status;
        end
        if (finish)
            s_axi_rdata <= finish_error ? 32'd0 : finish_data;
    end

    // The core compares this toggle with its own copy to find the first core cycle of each
    // axi_clk cycle, which makes the phase right after a reset of either domain.
    always_ff @(posedge clock) begin
        if (reset)
            phase_toggle <= 1'b0;
        else
            phase_toggle <= ~phase_toggle;
    end

    // Follow the core's toggle in every cycle, also in reset, so that an answer to a transfer
    // dropped by our own reset is never taken for the next one.
    always_ff @(posedge clock) begin
        response_seen <= response_toggle;
    end

    // interrupt
    always_ff @(posedge clock) begin
        if (reset)
            irq <= 1'b0;
        else
            irq <= irq_status & irq_enable;
    end

endmodule
