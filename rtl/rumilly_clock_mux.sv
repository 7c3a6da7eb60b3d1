// Clock select built from kit cells, so that synthesis cannot merge it into a gate that passes the
// test clock while select_test is low
module rumilly_clock_mux (
    input  logic functional_clock,
    input  logic test_clock,
    input  logic select_test,
    output logic clock
);

    logic select_functional;

    INVx2_ASAP7_75t_L u_select_inverter (
        .A  (select_test),
        .Y  (select_functional)
    );

    AO22x2_ASAP7_75t_L u_select (
        .A1 (functional_clock),
        .A2 (select_functional),
        .B1 (test_clock),
        .B2 (select_test),
        .Y  (clock)
    );

endmodule
