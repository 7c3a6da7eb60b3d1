// Simulation model of the fakeram7_128x64 macro: one port, read-first, one-cycle read
module fakeram7_128x64 (
    output logic [64-1:0] rd_out,
    input  logic [7-1:0] addr_in,
    input  logic          we_in,
    input  logic [64-1:0] wd_in,
    input  logic          clk,
    input  logic          ce_in
);

    logic [64-1:0] memory [0:128-1];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
