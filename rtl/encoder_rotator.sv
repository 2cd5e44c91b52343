// ------------------------------------------------------------------------------
// encoder_rotator.sv
// 64-bit barrel rotator for circulant shifts
// ------------------------------------------------------------------------------

module encoder_rotator (
    input  logic [63:0] value,
    input  logic [5:0]  rotation,
    output logic [63:0] rotated
);

    // Bit i of the result is bit (i + rotation) mod 64 of the value
    logic [63:0] stage [7];

    assign stage[0] = value;

    for (genvar level = 0; level < 6; level++) begin : g_level
        localparam int STEP = 1 << level;
        assign stage[level + 1] = rotation[level]
            ? {stage[level][STEP - 1:0], stage[level][63:STEP]}
            : stage[level];
    end

    assign rotated = stage[6];

endmodule
