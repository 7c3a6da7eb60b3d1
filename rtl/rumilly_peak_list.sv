// One sorted list of eight peak entries, rank 0 first, ordered by key {m, ~lag}. An insert compares
// the new key with all eight entries at once and shifts the lower part down, so a new entry can be
// taken every cycle. A pop shifts the list up by one and is used only by the merge.
module rumilly_peak_list (
    input  logic        clock,
    input  logic        clear,
    input  logic        insert,
    input  logic        pop,
    input  logic [31:0] new_key,
    input  logic [31:0] new_value,
    output logic [31:0] head_key,
    output logic [31:0] head_value
);

    logic [7:0][31:0] key;
    logic [7:0][31:0] value;
    logic [7:0]       above;
    logic [7:0][31:0] key_previous;
    logic [7:0][31:0] value_previous;
    logic [7:0][31:0] key_next;
    logic [7:0][31:0] value_next;
    logic [7:0]       above_previous;

    // rank of the new entry
    always_comb begin
        for (int j = 0; j < 8; j++)
            above[j] = new_key > key[j];
    end

    // neighbours for shift down and shift up
    assign key_previous = {key[6:0], new_key};
    assign value_previous = {value[6:0], new_value};
    assign above_previous = {above[6:0], 1'b0};

    // A list is popped at most eight times a window, so what shifts into rank 7 is never read.
    assign key_next = {key[7], key[7:1]};
    assign value_next = {value[7], value[7:1]};

    // Keys clear to zero and values are left as they are. At most one entry of a window has key
    // zero (m = 0 at lag 511), so a cleared entry never reaches the top eight and needs no valid flag.
    always_ff @(posedge clock) begin
        for (int j = 0; j < 8; j++) begin
            if (clear)
                key[j] <= '0;
            else if (pop)
                key[j] <= key_next[j];
            else if (insert && above[j])
                key[j] <= above_previous[j] ? key_previous[j] : new_key;
        end
    end

    always_ff @(posedge clock) begin
        for (int j = 0; j < 8; j++) begin
            if (pop)
                value[j] <= value_next[j];
            else if (insert && above[j])
                value[j] <= above_previous[j] ? value_previous[j] : new_value;
        end
    end

    assign head_key = key[0];
    assign head_value = value[0];

endmodule
