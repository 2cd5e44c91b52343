// ------------------------------------------------------------------------------
// clock_gate.sv
// Latch-based clock gate on the kit ICG cell
// ------------------------------------------------------------------------------

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // RVT cell on purpose. The kit ships a simulation model of the RVT
    // ICG only, and the flow links RVT cells that the RTL instantiates.
    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
