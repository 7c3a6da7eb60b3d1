// Estimator. It keeps the rank-0 lag and magnitude of the eight windows as the peak searches
// report them. On compute, each lane takes the stronger of its two windows (the earlier one at
// equal m) with that window's level code in a first stage, and a second stage forms the skews,
// the smallest level and the record.
module rumilly_estimator (
    input  logic        clock,
    input  logic        reset,
    input  logic        clear,
    input  logic        top_valid_x,
    input  logic [2:0]  top_window_x,
    input  logic [8:0]  top_lag_x,
    input  logic [31:0] top_magnitude_x,
    input  logic        top_valid_y,
    input  logic [2:0]  top_window_y,
    input  logic [8:0]  top_lag_y,
    input  logic [31:0] top_magnitude_y,
    input  logic        compute,
    output logic        record_valid,
    output logic [63:0] record
);

    // lanes XI, XQ, YI, YQ
    localparam int LANES = 4;

    logic [7:0][8:0]       window_lag;
    logic [7:0][31:0]      window_magnitude;
    logic [7:0][7:0]       window_level;

    logic                  lane_valid;
    logic [LANES-1:0][8:0] lane_lag;
    logic [LANES-1:0][7:0] lane_level;
    logic [LANES-1:0]      lane_agree;

    logic [8:0]            xy_skew;
    logic [8:0]            iq_skew_x;
    logic [8:0]            iq_skew_y;
    logic [7:0]            level_x;
    logic [7:0]            level_y;
    logic [7:0]            level;

    // leading one in [7:3], the three bits below it in [2:0]
    function automatic logic [7:0] level_code(input logic [31:0] magnitude);
        logic [34:0] extended;
        extended = {magnitude, 3'b000};
        level_code = 8'd0;
        for (int p = 0; p < 32; p++) begin
            if (magnitude[p])
                level_code = {5'(p), extended[p +: 3]};
        end
    endfunction

    // rank-0 entries, X port first
    always_ff @(posedge clock) begin
        for (int w = 0; w < 8; w++) begin
            if (top_valid_x && top_window_x == 3'(w)) begin
                window_lag[w] <= top_lag_x;
                window_magnitude[w] <= top_magnitude_x;
            end else if (top_valid_y && top_window_y == 3'(w)) begin
                window_lag[w] <= top_lag_y;
                window_magnitude[w] <= top_magnitude_y;
            end
        end
    end

    always_comb begin
        for (int w = 0; w < 8; w++)
            window_level[w] = level_code(window_magnitude[w]);
    end

    // Lane l reads windows e and e + 2, with e = 2l - (l mod 2): XI 0, 2; XQ 1, 3; YI 4, 6; YQ 5, 7.
    always_ff @(posedge clock) begin
        if (reset)
            lane_valid <= 1'b0;
        else
            lane_valid <= compute;
    end

    always_ff @(posedge clock) begin
        if (compute) begin
            for (int l = 0; l < LANES; l++) begin
                if (window_magnitude[2*l-l%2+2] > window_magnitude[2*l-l%2]) begin
                    lane_lag[l] <= window_lag[2*l-l%2+2];
                    lane_level[l] <= window_level[2*l-l%2+2];
                end else begin
                    lane_lag[l] <= window_lag[2*l-l%2];
                    lane_level[l] <= window_level[2*l-l%2];
                end
                lane_agree[l] <= window_lag[2*l-l%2+2] == window_lag[2*l-l%2];
            end
        end
    end

    // Skews modulo 512. The code rises with the magnitude, so the smallest code is the code of the
    // smallest M.
    assign xy_skew = lane_lag[2] - lane_lag[0];
    assign iq_skew_x = lane_lag[1] - lane_lag[0];
    assign iq_skew_y = lane_lag[3] - lane_lag[2];
    assign level_x = lane_level[1] < lane_level[0] ? lane_level[1] : lane_level[0];
    assign level_y = lane_level[3] < lane_level[2] ? lane_level[3] : lane_level[2];
    assign level = level_y < level_x ? level_y : level_x;

    // The sequence field is the count of records since reset, so it alone is reset.
    always_ff @(posedge clock) begin
        if (reset) begin
            record_valid <= 1'b0;
            record[63:48] <= 16'd0;
        end else begin
            record_valid <= lane_valid;
            if (lane_valid)
                record[63:48] <= record[63:48] + 16'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (lane_valid)
            record[47:0] <= {level, lane_agree, iq_skew_y, iq_skew_x, xy_skew, lane_lag[0]};
    end

endmodule
