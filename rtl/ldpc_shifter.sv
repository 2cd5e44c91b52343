// ------------------------------------------------------------------------------
// ldpc_shifter.sv
// Two-stage cyclic lane rotator for APP words
// ------------------------------------------------------------------------------

module ldpc_shifter #(
    parameter int LANES = 64,
    parameter int WIDTH = 6
) (
    input  logic                     clk,
    input  logic [LANES*WIDTH-1:0]   data_in,
    input  logic [5:0]               rotation,
    output logic [LANES*WIDTH-1:0]   data_out
);

    // Output lane i takes input lane (i + rotation) mod LANES.

    logic [LANES*WIDTH-1:0] low_stages [4];
    logic [LANES*WIDTH-1:0] high_stages [4];
    logic [LANES*WIDTH-1:0] middle;
    logic [2:0]             high_rotation;

    // ------------------------------------------------------------------------------
    // Rotation by 0 to 7 lanes
    // ------------------------------------------------------------------------------

    assign low_stages[0] = data_in;

    for (genvar k = 0; k < 3; k++) begin : g_low
        localparam int STEP = WIDTH * (1 << k);

        assign low_stages[k+1] = rotation[k]
            ? {low_stages[k][STEP-1:0], low_stages[k][LANES*WIDTH-1:STEP]}
            : low_stages[k];
    end

    always_ff @(posedge clk) begin
        middle        <= low_stages[3];
        high_rotation <= rotation[5:3];
    end

    // ------------------------------------------------------------------------------
    // Rotation by multiples of 8 lanes
    // ------------------------------------------------------------------------------

    assign high_stages[0] = middle;

    for (genvar k = 0; k < 3; k++) begin : g_high
        localparam int STEP = WIDTH * (8 << k);

        assign high_stages[k+1] = high_rotation[k]
            ? {high_stages[k][STEP-1:0], high_stages[k][LANES*WIDTH-1:STEP]}
            : high_stages[k];
    end

    always_ff @(posedge clk) begin
        data_out <= high_stages[3];
    end

endmodule
