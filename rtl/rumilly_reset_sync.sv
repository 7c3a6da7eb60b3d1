// Asynchronous assertion, synchronous release, then two plain flops so that every register of the
// domain sees the reset assert and release on the same clock edge. In scan mode the raw reset
// bypasses the asynchronous stages, which stay outside the scan chains.
module rumilly_reset_sync (
    input  logic clock,
    input  logic reset_n,
    input  logic scan_mode,
    output logic reset
);

    logic [1:0] release_stages;
    logic       released;
    logic [1:0] reset_pipeline;

    // asynchronous assertion
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            release_stages <= 2'b00;
        else
            release_stages <= {release_stages[0], 1'b1};
    end

    assign released = scan_mode ? reset_n : release_stages[1];

    // aligned to the clock for every register
    always_ff @(posedge clock) begin
        reset_pipeline <= {reset_pipeline[0], ~released};
    end

    assign reset = reset_pipeline[1];

endmodule
