// Peak search of one polarization. Every output of the last inverse stage gets its magnitude
// m = re^2 + im^2 in a two-stage pipeline and is inserted into the list of its lane, one of
// 2 x BUTTERFLIES sorted lists of eight. After the window's last output, the lists are merged by
// popping the best head eight times, and each popped entry is written to the peak store as rank 0 to 7.
module rumilly_peak_search #(
    parameter int BUTTERFLIES = 2,
    parameter int POLARIZATION = 0
) (
    input  logic                           clock,
    input  logic                           reset,
    input  logic                           window_start,
    input  logic [1:0]                     window,
    input  logic                           in_valid,
    input  logic [2*BUTTERFLIES-1:0][8:0]  in_lag,
    input  logic [2*BUTTERFLIES-1:0][31:0] in_value,
    input  logic                           in_last,
    output logic                           store_request,
    input  logic                           store_grant,
    output logic [5:0]                     store_address,
    output logic [63:0]                    store_data,
    output logic                           top_valid,
    output logic [2:0]                     top_window,
    output logic [8:0]                     top_lag,
    output logic [31:0]                    top_magnitude,
    output logic                           busy
);

    localparam int LANES = 2 * BUTTERFLIES;

    logic                         input_valid;
    logic                         input_last;
    logic [LANES-1:0][8:0]        input_lag;
    logic [LANES-1:0][31:0]       input_value;

    logic                         key_valid;
    logic                         key_last;
    logic [LANES-1:0][31:0]       key;
    logic [LANES-1:0][31:0]       key_value;

    logic [LANES-1:0][31:0]       head_key;
    logic [LANES-1:0][31:0]       head_value;
    logic [LANES-1:0]             wins;
    logic [LANES-1:0]             best;
    logic [LANES-1:0]             pop;
    logic [31:0]                  winner_key;
    logic [31:0]                  winner_value;

    logic                         merge_start;
    logic                         first_load;
    logic                         next_load;
    logic                         merge_load;
    logic [2:0]                   rank;
    logic [1:0]                   window_index;
    logic [31:0]                  merge_key;
    logic [31:0]                  merge_value;

    // input registers
    always_ff @(posedge clock) begin
        if (reset) begin
            input_valid <= 1'b0;
            input_last <= 1'b0;
        end else begin
            input_valid <= in_valid;
            input_last <= in_last;
        end
    end

    always_ff @(posedge clock) begin
        input_lag <= in_lag;
        input_value <= in_value;
    end

    // Key {m, ~lag}: a plain unsigned compare then ranks by m and, at equal m, by the smaller lag.
    // Both squares and their sum form one tree with a single carry-propagate adder. The flags follow
    // the input stage's reset one cycle later, so they need none of their own.
    always_ff @(posedge clock) begin
        key_valid <= input_valid;
        key_last <= input_last;
        for (int i = 0; i < LANES; i++) begin
            key[i][31:9] <= 23'($signed(input_value[i][15:0]) * $signed(input_value[i][15:0])
                                + $signed(input_value[i][31:16]) * $signed(input_value[i][31:16]));
            key[i][8:0] <= ~input_lag[i];
        end
        key_value <= input_value;
    end

    // One list per lane. window_start clears the lists, which the merge reads until busy falls, so
    // it must not come while busy is high; it may come as late as with the window's first output.
    for (genvar i = 0; i < LANES; i++) begin : g_list
        rumilly_peak_list u_list (
            .clock      (clock),
            .clear      (window_start),
            .insert     (key_valid),
            .pop        (pop[i]),
            .new_key    (key[i]),
            .new_value  (key_value[i]),
            .head_key   (head_key[i]),
            .head_value (head_value[i])
        );
    end

    // best head, the lower list on equal keys
    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            wins[i] = 1'b1;
            for (int j = 0; j < LANES; j++) begin
                if (j < i && !(head_key[i] > head_key[j]))
                    wins[i] = 1'b0;
                if (j > i && head_key[j] > head_key[i])
                    wins[i] = 1'b0;
            end
        end
    end

    // The best head is registered and heads only change by a pop, so a pop always waits one cycle
    // after the last. This keeps the store grant off the paths into the lists.
    always_ff @(posedge clock) begin
        best <= wins;
    end

    always_comb begin
        winner_key = '0;
        winner_value = '0;
        for (int i = 0; i < LANES; i++) begin
            winner_key = winner_key | ({32{best[i]}} & head_key[i]);
            winner_value = winner_value | ({32{best[i]}} & head_value[i]);
        end
    end

    // merge sequence, one write every other cycle
    assign merge_load = first_load || next_load;
    assign pop = {LANES{merge_load}} & best;

    always_ff @(posedge clock) begin
        if (reset) begin
            merge_start <= 1'b0;
            first_load <= 1'b0;
            next_load <= 1'b0;
            store_request <= 1'b0;
            top_valid <= 1'b0;
        end else begin
            merge_start <= key_last;
            first_load <= merge_start;
            next_load <= store_request && store_grant && rank != 3'd7;
            top_valid <= first_load;
            if (merge_load)
                store_request <= 1'b1;
            else if (store_grant)
                store_request <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (merge_start)
            rank <= 3'd0;
        else if (store_request && store_grant)
            rank <= rank + 3'd1;
    end

    always_ff @(posedge clock) begin
        if (merge_load) begin
            merge_key <= winner_key;
            merge_value <= winner_value;
        end
    end

    always_ff @(posedge clock) begin
        if (window_start)
            window_index <= window;
    end

    // Peak store word and rank 0. The word keeps m[22:0], which is all of m for any output of the
    // transform, since its parts stay within about 1,030.
    assign store_address = {POLARIZATION[0], window_index, rank};
    assign store_data = {merge_key[31:9], ~merge_key[8:0], merge_value};
    assign top_window = {POLARIZATION[0], window_index};
    assign top_lag = ~merge_key[8:0];
    assign top_magnitude = {9'd0, merge_key[31:9]};

    assign busy = in_last || input_last || key_last || merge_start || merge_load || store_request;

endmodule
