// Holds the posted record on est_data with est_valid high until est_ready takes it.
module rumilly_record_port (
    input  logic        clock,
    input  logic        reset,
    input  logic        post,
    input  logic [63:0] record,
    output logic        est_valid,
    input  logic        est_ready,
    output logic [63:0] est_data,
    output logic        waiting
);

    always_ff @(posedge clock) begin
        if (post)
            est_valid <= 1'b1;
        else if (est_ready)
            est_valid <= 1'b0;
    end

    always_ff @(posedge clock) begin
        if (post)
            est_data <= record;
    end

    assign waiting = est_valid && !est_ready;

endmodule
