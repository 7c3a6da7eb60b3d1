// Kit cells that the RTL instantiates, for the RTL equivalence proof. The clock gate stays a box,
// which the proof replaces by its enable.

(* blackbox *)
module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule

module AO22x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_L (output Y, input A);
    assign Y = ~A;
endmodule
