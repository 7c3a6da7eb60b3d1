// Simulation model of the fakeram7_64x256 macro: one port, read-first, one-cycle read
module fakeram7_64x256 (
    output logic [256-1:0] rd_out,
    input  logic [6-1:0] addr_in,
    input  logic          we_in,
    input  logic [256-1:0] wd_in,
    input  logic          clk,
    input  logic          ce_in
);

    logic [256-1:0] memory [0:64-1];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
