// ------------------------------------------------------------------------------
// clock_mux.sv
// Static functional or test clock select
// ------------------------------------------------------------------------------

module clock_mux (
    input  logic clk_functional,
    input  logic clk_test,
    input  logic select,
    output logic clk_out
);

    // Built from kit cells so that synthesis keeps one known cell at the clock
    // root. It is not glitch-free, because select is static in operation.
    logic select_n;

    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_R u_mux (
        .A1 (clk_functional),
        .A2 (select_n),
        .B1 (clk_test),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
