module rumilly_sync (
    input  logic clock,
    input  logic reset,
    input  logic data_in,
    output logic data_out
);

    logic first_stage;

    // two flops, reset with the receiving domain
    always_ff @(posedge clock) begin
        if (reset) begin
            first_stage <= 1'b0;
            data_out <= 1'b0;
        end else begin
            first_stage <= data_in;
            data_out <= first_stage;
        end
    end

endmodule
