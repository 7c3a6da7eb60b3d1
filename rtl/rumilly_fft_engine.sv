// The 512-point transform of one polarization, run between its two single-port banks. A pass runs
// its stages back to back, and each stage reads groups of two words from one bank, runs a group's
// eight butterflies in 8 / BUTTERFLIES cycles through the difference, partial product, complex
// product and rounding registers, and writes the two result words to the other bank. The pilot
// multiply is the inverse butterfly without its top input, and the last inverse stage feeds peak
// search instead of a bank.
module rumilly_fft_engine #(
    parameter int BUTTERFLIES = 2
) (
    input  logic                                 clock,
    input  logic                                 reset,
    input  logic                                 test_enable,

    input  logic                                 pass_start,
    input  logic [1:0]                           pass_kind,
    output logic                                 pass_done,

    input  logic                                 load_write,
    input  logic [5:0]                           load_address,
    input  logic [255:0]                         load_data,

    output logic [BUTTERFLIES-1:0][7:0]          twiddle_index,
    input  logic [BUTTERFLIES-1:0][31:0]         twiddle_value,

    output logic                                 pilot_read,
    output logic [7:0]                           pilot_address,
    input  logic [63:0]                          pilot_data,

    output logic                                 out_valid,
    output logic [2*BUTTERFLIES-1:0][8:0]        out_lag,
    output logic [2*BUTTERFLIES-1:0][31:0]       out_value,
    output logic                                 out_last
);

    localparam logic [1:0] FORWARD = 2'd0;
    localparam logic [1:0] PILOT = 2'd1;

    // schedule
    localparam int SUBS = 8 / BUTTERFLIES;
    localparam int SUB_BITS = (BUTTERFLIES == 1) ? 3 : 2;
    localparam int HALF = SUBS / 2;
    localparam int STEP_BITS = (BUTTERFLIES == 1) ? 10 : 9;
    localparam int STAGE_GROUPS_STEPS = 32 * SUBS;
    localparam int PILOT_GROUPS_STEPS = 64 * SUBS;
    localparam int POSITION_BITS = 5 + SUB_BITS;

    typedef logic [STEP_BITS-1:0] step_t;

    // step offsets of a group's events after its first read is issued
    localparam step_t AT_GROUP = 2;
    localparam step_t AT_TWIDDLE = 2;
    localparam step_t AT_TOP = 3;
    localparam step_t AT_BOTTOM = 4;
    localparam step_t AT_OUTPUT = 7;
    localparam step_t AT_RESULT = 8;
    localparam step_t AT_DELAYED = 9;
    localparam step_t AT_WRITE_FIRST = step_t'(SUBS + 7);
    localparam step_t AT_WRITE_SECOND = step_t'(SUBS + 8);

    function automatic logic [5:0] insert_zero(input logic [5:0] group, input logic [2:0] position);
        logic [5:0] low_mask;
        low_mask = (6'd1 << position) - 6'd1;
        return ((group & ~low_mask) << 1) | (group & low_mask);
    endfunction

    // slot of the top input of butterfly `lane` in sub-cycle `sub` of a stage whose span is below 8
    function automatic logic [2:0] narrow_top_slot(input logic [1:0] span_log, input int sub, input int lane);
        logic [1:0] butterfly;
        butterfly = 2'((sub % HALF) * BUTTERFLIES + lane);
        case (span_log)
            2'd0: return {butterfly, 1'b0};
            2'd1: return {butterfly[1], 1'b0, butterfly[0]};
            default: return {1'b0, butterfly};
        endcase
    endfunction

    // pass state
    logic                busy;
    logic [1:0]          kind;
    logic [3:0]          stage;
    step_t               step;

    logic                is_forward;
    logic                is_pilot;
    logic                is_inverse;
    logic                narrow;
    logic [1:0]          span_log;
    logic [2:0]          pair_bit;
    logic [3:0]          twiddle_shift;
    logic                final_stage;
    logic                last_inverse;
    logic                read_bank;
    step_t               group_steps;
    step_t               last_step;

    always_comb begin
        is_forward = kind == FORWARD;
        is_pilot = kind == PILOT;
        is_inverse = kind[1];
        narrow = !is_pilot && (is_forward ? stage >= 4'd6 : stage <= 4'd2);
        span_log = is_forward ? 2'(4'd8 - stage) : stage[1:0];
        if (narrow)
            pair_bit = 3'd0;
        else if (is_forward)
            pair_bit = 3'(4'd5 - stage);
        else
            pair_bit = 3'(stage - 4'd3);
        twiddle_shift = is_forward ? stage : 4'd8 - stage;
        final_stage = is_pilot || stage == 4'd8;
        last_inverse = is_inverse && stage == 4'd8;
        read_bank = is_pilot || stage[0];
        group_steps = is_pilot ? step_t'(PILOT_GROUPS_STEPS) : step_t'(STAGE_GROUPS_STEPS);
        if (is_pilot)
            last_step = step_t'(PILOT_GROUPS_STEPS + 8);
        else if (last_inverse)
            last_step = step_t'(STAGE_GROUPS_STEPS + 7);
        else if (final_stage)
            last_step = step_t'(STAGE_GROUPS_STEPS + 9);
        else
            last_step = step_t'(STAGE_GROUPS_STEPS + 8);
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            busy <= 1'b0;
            step <= '0;
            pass_done <= 1'b0;
        end else begin
            pass_done <= 1'b0;
            if (!busy) begin
                if (pass_start) begin
                    busy <= 1'b1;
                    kind <= pass_kind;
                    stage <= '0;
                end
            end else if (step == last_step) begin
                step <= '0;
                if (final_stage) begin
                    busy <= 1'b0;
                    pass_done <= 1'b1;
                end else begin
                    stage <= stage + 4'd1;
                end
            end else begin
                step <= step + step_t'(1);
            end
        end
    end

    // group and sub-cycle seen at each event offset
    function automatic step_t phase(input step_t offset);
        return step - offset;
    endfunction

    function automatic logic in_range(input step_t offset);
        return phase(offset) < group_steps;
    endfunction

    function automatic logic [SUB_BITS-1:0] sub_at(input step_t offset);
        return phase(offset)[SUB_BITS-1:0];
    endfunction

    function automatic logic [5:0] group_at(input step_t offset);
        return 6'(phase(offset) >> SUB_BITS);
    endfunction

    // datapath clock
    logic datapath_clock;

    rumilly_clock_gate u_datapath_gate (
        .clock       (clock),
        .enable      (busy),
        .test_enable (test_enable),
        .gated_clock (datapath_clock)
    );

    // Bank requests, issued a cycle ahead. The step rests at 0 while idle, which already keeps
    // every request but the reads low. Reads run on past the last group of a stage, and the pilot
    // multiply reads its word twice; both only touch the bank that the stage reads.
    logic       read_first;
    logic       read_second;
    logic       write_first;
    logic       write_second;
    logic [5:0] read_address;
    logic [5:0] write_address;
    logic [5:0] read_group;
    logic [5:0] first_write_group;
    logic [5:0] second_write_group;

    always_comb begin
        read_group = group_at('0);
        first_write_group = group_at(AT_WRITE_FIRST);
        second_write_group = group_at(AT_WRITE_SECOND);

        read_first = busy && sub_at('0) == '0;
        read_second = busy && sub_at('0) == SUB_BITS'(1);
        write_first = !last_inverse && in_range(AT_WRITE_FIRST) && sub_at(AT_WRITE_FIRST) == '0;
        write_second = !is_pilot && !last_inverse && in_range(AT_WRITE_SECOND) && sub_at(AT_WRITE_SECOND) == '0;

        if (is_pilot)
            read_address = read_group;
        else if (read_second)
            read_address = insert_zero(read_group, pair_bit) | (6'd1 << pair_bit);
        else
            read_address = insert_zero(read_group, pair_bit);

        if (is_pilot)
            write_address = first_write_group;
        else if (write_second)
            write_address = insert_zero(second_write_group, pair_bit) | (6'd1 << pair_bit);
        else
            write_address = insert_zero(first_write_group, pair_bit);
    end

    logic [1:0]       bank_enable;
    logic [1:0]       bank_write;
    logic [1:0][5:0]  bank_address;
    logic             write_from_second;

    always_ff @(posedge clock) begin
        if (reset) begin
            bank_enable <= '0;
            bank_write <= '0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (bank == int'(read_bank)) begin
                    bank_enable[bank] <= read_first || read_second;
                    bank_write[bank] <= 1'b0;
                end else begin
                    bank_enable[bank] <= write_first || write_second;
                    bank_write[bank] <= write_first || write_second;
                end
            end
        end
    end

    always_ff @(posedge datapath_clock) begin
        for (int bank = 0; bank < 2; bank++)
            bank_address[bank] <= (bank == int'(read_bank)) ? read_address : write_address;
        write_from_second <= write_second;
    end

    // banks
    logic [7:0][31:0] first_word;
    logic [7:0][31:0] second_word;
    logic [255:0]     write_data;
    logic [255:0]     bank0_read_data;
    logic [255:0]     bank1_read_data;
    logic [255:0]     read_data;

    assign write_data = write_from_second ? second_word : first_word;

    // The loader owns bank 0 while the engine is idle; control never overlaps the two.
    rumilly_sram_bank u_bank0 (
        .clk        (clock),
        .enable     (load_write || bank_enable[0]),
        .write      (load_write || bank_write[0]),
        .address    (load_write ? load_address : bank_address[0]),
        .write_data (load_write ? load_data : write_data),
        .read_data  (bank0_read_data)
    );

    rumilly_sram_bank u_bank1 (
        .clk        (clock),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (write_data),
        .read_data  (bank1_read_data)
    );

    assign read_data = read_bank ? bank1_read_data : bank0_read_data;

    // group registers
    logic [7:0][31:0] first_group;
    logic [7:0][31:0] second_group;

    always_ff @(posedge datapath_clock) begin
        if (sub_at(AT_GROUP) == '0)
            first_group <= read_data;
        if (sub_at(AT_GROUP) == SUB_BITS'(1))
            second_group <= read_data;
    end

    // twiddle and pilot requests
    logic [5:0] twiddle_group;
    logic [SUB_BITS-1:0] twiddle_sub;
    logic [BUTTERFLIES-1:0][8:0] top_position;

    always_comb begin
        twiddle_group = group_at(AT_TWIDDLE);
        twiddle_sub = sub_at(AT_TWIDDLE);
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            top_position[lane] = {insert_zero(twiddle_group, pair_bit), 3'(int'(twiddle_sub) * BUTTERFLIES + lane)};
            if (narrow) begin
                top_position[lane][3] = int'(twiddle_sub) >= HALF;
                top_position[lane][2:0] = narrow_top_slot(span_log, int'(twiddle_sub), lane);
            end
        end
    end

    // With two butterflies lane 0 only takes even top positions, so its angle is even and that
    // index bit is tied low.
    for (genvar lane = 0; lane < BUTTERFLIES; lane++) begin : g_twiddle
        if (BUTTERFLIES == 2 && lane == 0) begin : g_even
            logic [7:1] even_angle;

            always_ff @(posedge datapath_clock) begin
                even_angle <= 7'((top_position[lane] << twiddle_shift) >> 1);
            end

            assign twiddle_index[lane] = {even_angle, 1'b0};
        end else begin : g_any
            always_ff @(posedge datapath_clock) begin
                twiddle_index[lane] <= 8'(top_position[lane] << twiddle_shift);
            end
        end
    end

    always_ff @(posedge datapath_clock) begin
        pilot_address <= {<<{8'(phase(AT_TWIDDLE) * BUTTERFLIES / 2)}};
    end

    always_ff @(posedge clock) begin
        if (reset)
            pilot_read <= 1'b0;
        else
            pilot_read <= is_pilot && in_range(AT_TWIDDLE);
    end

    // Selects of the butterfly inputs and outputs. A span of 8 or more pairs slot j of the first
    // word with slot j of the second; a narrower span pairs slots within each word, the first word
    // in the first half of the group's cycles.
    logic [BUTTERFLIES-1:0][15:0] top_select;
    logic [BUTTERFLIES-1:0][15:0] bottom_select;
    logic [BUTTERFLIES-1:0][15:0] result_target;
    logic [BUTTERFLIES-1:0][15:0] delayed_target;

    always_comb begin
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            top_select[lane] = '0;
            bottom_select[lane] = '0;
            result_target[lane] = '0;
            delayed_target[lane] = '0;
            for (int sub = 0; sub < SUBS; sub++) begin
                logic [3:0] wide;
                logic [3:0] narrow_top;
                logic [3:0] narrow_bottom;
                wide = 4'(sub * BUTTERFLIES + lane);
                narrow_top = {sub >= HALF, narrow_top_slot(span_log, sub, lane)};
                narrow_bottom = narrow_top | (4'd1 << span_log);
                if (sub_at(AT_TOP) == SUB_BITS'(sub))
                    top_select[lane][narrow ? narrow_top : wide] = 1'b1;
                if (sub_at(AT_BOTTOM) == SUB_BITS'(sub))
                    bottom_select[lane][narrow ? narrow_bottom : wide | 4'd8] = 1'b1;
                if (sub_at(AT_RESULT) == SUB_BITS'(sub))
                    result_target[lane][narrow ? narrow_top : wide] = 1'b1;
                if (sub_at(AT_DELAYED) == SUB_BITS'(sub))
                    delayed_target[lane][narrow ? narrow_bottom : wide | 4'd8] = 1'b1;
            end
        end
    end

    // butterfly inputs
    logic [BUTTERFLIES-1:0][31:0] top_point;
    logic [BUTTERFLIES-1:0][31:0] bottom_point;
    logic [BUTTERFLIES-1:0][31:0] top_delayed;

    always_comb begin
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            top_point[lane] = '0;
            bottom_point[lane] = '0;
            for (int slot = 0; slot < 8; slot++) begin
                top_point[lane] |= {32{top_select[lane][slot]}} & first_group[slot];
                top_point[lane] |= {32{top_select[lane][slot + 8]}} & second_group[slot];
                bottom_point[lane] |= {32{bottom_select[lane][slot]}} & first_group[slot];
                bottom_point[lane] |= {32{bottom_select[lane][slot + 8]}} & second_group[slot];
            end
        end
    end

    // Tops are taken a cycle ahead of their bottoms, so the next group's first word can replace
    // this one's while the second word is still in use.
    always_ff @(posedge datapath_clock) begin
        top_delayed <= top_point;
    end

    // Difference and half sum. The forward twiddle is conj(W), and d conj(W) = conj(conj(d) W), so
    // the imaginary difference is taken negated here and the product's imaginary part negated at
    // rounding, which keeps a negation off the twiddle path from the shared table.
    logic [BUTTERFLIES-1:0][1:0][16:0] operand;
    logic [BUTTERFLIES-1:0][1:0][15:0] top_at_operand;

    always_ff @(posedge datapath_clock) begin
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            for (int part = 0; part < 2; part++) begin
                logic signed [16:0] a;
                logic signed [16:0] b;
                a = 17'(signed'(top_delayed[lane][16*part +: 16]));
                b = 17'(signed'(bottom_point[lane][16*part +: 16]));
                if (!is_forward)
                    operand[lane][part] <= b;
                else if (part == 0)
                    operand[lane][part] <= a - b;
                else
                    operand[lane][part] <= b - a;
                top_at_operand[lane][part] <= is_forward ? 16'((a + b + 17'sd1) >>> 1) : a[15:0];
            end
        end
    end

    // twiddle or pilot factor
    logic [BUTTERFLIES-1:0][1:0][15:0] factor;

    always_ff @(posedge datapath_clock) begin
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            if (is_pilot) begin
                if ((int'(sub_at(AT_BOTTOM)) * BUTTERFLIES + lane) % 2 == 1)
                    factor[lane] <= pilot_data[63:32];
                else
                    factor[lane] <= pilot_data[31:0];
            end else begin
                factor[lane] <= twiddle_value[lane];
            end
        end
    end

    // Partial products, split on the factor's bytes. Only bits [30:15] of a rounded sum are kept,
    // so every sum from here on is exact modulo 2^31 and the high product loses its top two bits.
    logic [BUTTERFLIES-1:0][1:0][1:0][22:0] product_high;
    logic [BUTTERFLIES-1:0][1:0][1:0][24:0] product_low;
    logic [BUTTERFLIES-1:0][1:0][15:0]      top_at_partial;

    always_ff @(posedge datapath_clock) begin
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            for (int x = 0; x < 2; x++) begin
                for (int w = 0; w < 2; w++) begin
                    product_high[lane][x][w] <= 23'(signed'(operand[lane][x]) * signed'(factor[lane][w][15:8]));
                    product_low[lane][x][w] <= 25'(signed'(operand[lane][x]) * signed'({1'b0, factor[lane][w][7:0]}));
                end
            end
            top_at_partial[lane] <= top_at_operand[lane];
        end
    end

    // complex product
    logic [BUTTERFLIES-1:0][1:0][30:0] product;
    logic [BUTTERFLIES-1:0][1:0][15:0] top_at_product;

    always_ff @(posedge datapath_clock) begin
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            logic [30:0] real_real;
            logic [30:0] imag_imag;
            logic [30:0] real_imag;
            logic [30:0] imag_real;
            real_real = {product_high[lane][0][0], 8'd0} + 31'(signed'(product_low[lane][0][0]));
            imag_imag = {product_high[lane][1][1], 8'd0} + 31'(signed'(product_low[lane][1][1]));
            real_imag = {product_high[lane][0][1], 8'd0} + 31'(signed'(product_low[lane][0][1]));
            imag_real = {product_high[lane][1][0], 8'd0} + 31'(signed'(product_low[lane][1][0]));
            product[lane][0] <= real_real - imag_imag;
            product[lane][1] <= real_imag + imag_real;
            top_at_product[lane] <= top_at_partial[lane];
        end
    end

    // rounding
    logic [BUTTERFLIES-1:0][31:0] result_top;
    logic [BUTTERFLIES-1:0][31:0] result_bottom;

    always_ff @(posedge datapath_clock) begin
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            for (int part = 0; part < 2; part++) begin
                logic [30:0] base;
                logic [15:0] sum;
                logic [15:0] difference;
                base = 31'd16384;
                if (is_inverse)
                    base = base + {top_at_product[lane][part][15], top_at_product[lane][part], 14'd0};
                sum = 16'((base + product[lane][part]) >> 15);
                difference = 16'((base - product[lane][part]) >> 15);
                if (is_forward) begin
                    result_top[lane][16*part +: 16] <= top_at_product[lane][part];
                    result_bottom[lane][16*part +: 16] <= part == 0 ? sum : difference;
                end else begin
                    result_top[lane][16*part +: 16] <= sum;
                    result_bottom[lane][16*part +: 16] <= difference;
                end
            end
        end
    end

    // Write words. Bottom results land a cycle late, so the second word is not overwritten by the
    // next group before its write.
    logic [BUTTERFLIES-1:0][31:0] bottom_delayed;

    always_ff @(posedge datapath_clock) begin
        bottom_delayed <= result_bottom;
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            for (int slot = 0; slot < 8; slot++) begin
                if (result_target[lane][slot])
                    first_word[slot] <= result_top[lane];
                if (result_target[lane][slot + 8])
                    second_word[slot] <= result_top[lane];
                if (delayed_target[lane][slot])
                    first_word[slot] <= bottom_delayed[lane];
                if (delayed_target[lane][slot + 8])
                    second_word[slot] <= bottom_delayed[lane];
            end
        end
    end

    // peak search outputs
    logic [POSITION_BITS-1:0] output_position;

    always_ff @(posedge datapath_clock) begin
        output_position <= phase(AT_OUTPUT)[POSITION_BITS-1:0];
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
        end else begin
            out_valid <= last_inverse && in_range(AT_OUTPUT);
            out_last <= last_inverse && phase(AT_OUTPUT) == step_t'(STAGE_GROUPS_STEPS - 1);
        end
    end

    always_comb begin
        for (int lane = 0; lane < BUTTERFLIES; lane++) begin
            out_lag[lane] = {1'b0, 8'(output_position * BUTTERFLIES + lane)};
            out_lag[BUTTERFLIES + lane] = {1'b1, 8'(output_position * BUTTERFLIES + lane)};
            out_value[lane] = result_top[lane];
            out_value[BUTTERFLIES + lane] = result_bottom[lane];
        end
    end

endmodule
