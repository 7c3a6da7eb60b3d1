// Copies one window of a lane's capture buffer into bank 0 of the engine, one bank word a cycle.
// A capture word holds 16 samples, so it is read every other cycle and its halves are written in
// turn, each sample scaled by 2048 into the real part (I windows) or the imaginary part (Q windows).
module rumilly_fft_loader (
    input  logic         clock,
    input  logic         reset,

    input  logic         start,
    input  logic [1:0]   window,
    output logic         done,

    output logic         capture_read_enable_i,
    output logic         capture_read_enable_q,
    output logic [6:0]   capture_read_address,
    input  logic [63:0]  capture_read_data_i,
    input  logic [63:0]  capture_read_data_q,

    output logic         load_write,
    output logic [5:0]   load_address,
    output logic [255:0] load_data
);

    // window sequence
    logic       busy;
    logic [6:0] step;
    logic       quadrature;

    always_ff @(posedge clock) begin
        if (reset) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy && step == 7'd65;
            if (!busy) begin
                if (start) begin
                    busy <= 1'b1;
                    step <= '0;
                    quadrature <= window[0];
                end
            end else if (step == 7'd65) begin
                busy <= 1'b0;
            end else begin
                step <= step + 7'd1;
            end
        end
    end

    // capture reads on even steps 0 to 62
    logic next_read;

    assign next_read = (start && !busy) || (busy && step[0] && step < 7'd62);

    always_ff @(posedge clock) begin
        if (reset) begin
            capture_read_enable_i <= 1'b0;
            capture_read_enable_q <= 1'b0;
        end else begin
            capture_read_enable_i <= next_read && !(busy ? quadrature : window[0]);
            capture_read_enable_q <= next_read && (busy ? quadrature : window[0]);
        end
    end

    always_ff @(posedge clock) begin
        if (!busy)
            capture_read_address <= {window, 5'd0};
        else if (step[0])
            capture_read_address <= capture_read_address + 7'd1;
    end

    // bank words on steps 1 to 64, low half of the capture word first
    logic [63:0]     capture_word;
    logic [31:0]     samples;
    logic [7:0][3:0] real_sample;
    logic [7:0][3:0] imag_sample;

    assign capture_word = quadrature ? capture_read_data_q : capture_read_data_i;
    assign samples = step[0] ? capture_word[31:0] : capture_word[63:32];

    always_ff @(posedge clock) begin
        if (reset)
            load_write <= 1'b0;
        else
            load_write <= busy && step != 7'd0 && step <= 7'd64;
    end

    always_ff @(posedge clock) begin
        load_address <= 6'(step - 7'd1);
        for (int point = 0; point < 8; point++) begin
            real_sample[point] <= quadrature ? 4'd0 : samples[4*point +: 4];
            imag_sample[point] <= quadrature ? samples[4*point +: 4] : 4'd0;
        end
    end

    always_comb begin
        for (int point = 0; point < 8; point++) begin
            load_data[32*point +: 16] = {real_sample[point][3], real_sample[point], 11'd0};
            load_data[32*point+16 +: 16] = {imag_sample[point][3], imag_sample[point], 11'd0};
        end
    end

endmodule
