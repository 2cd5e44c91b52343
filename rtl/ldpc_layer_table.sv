// ------------------------------------------------------------------------------
// ldpc_layer_table.sv
// Column and APP rotation of each layer position
// ------------------------------------------------------------------------------

module ldpc_layer_table
    import ldpc_code_pkg::*;
(
    input  logic [2:0] layer,
    input  logic [6:0] position,
    output logic [7:0] column,
    output logic [5:0] rotation_first,
    output logic [5:0] rotation_later
);

    // APP words are stored in the lane order of the layer that wrote them last,
    // and in natural order after the load. A read therefore rotates by the shift
    // of its layer less the shift of the column's previous layer, and the first
    // visit of a column in the first iteration rotates by its own shift.

    localparam int ENTRIES = 1024;

    // ------------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------------

    function automatic int previous_shift(input int column_index, input int layer_index);
        int k;
        k = 0;
        for (int j = 0; j < 4; j++) begin
            if (int'(COLUMN_LAYER[(column_index * 4 + j) * 3 +: 3]) == layer_index) begin
                k = j;
            end
        end
        return (k == 0) ? int'(COLUMN_SHIFT[(column_index * 4 + 3) * 6 +: 6])
                        : int'(COLUMN_SHIFT[(column_index * 4 + k - 1) * 6 +: 6]);
    endfunction

    function automatic logic [ENTRIES*8-1:0] column_table();
        logic [ENTRIES*8-1:0] table_bits;
        table_bits = '0;
        for (int l = 0; l < LAYERS; l++) begin
            for (int p = 0; p < LAYER_DEGREE; p++) begin
                table_bits[(l * 128 + p) * 8 +: 8] = LAYER_COLUMN[(l * LAYER_DEGREE + p) * 8 +: 8];
            end
        end
        return table_bits;
    endfunction

    function automatic logic [ENTRIES*6-1:0] rotation_table(input bit first);
        logic [ENTRIES*6-1:0] table_bits;
        int                   c;
        int                   shift;
        int                   previous;
        table_bits = '0;
        for (int l = 0; l < LAYERS; l++) begin
            for (int p = 0; p < LAYER_DEGREE; p++) begin
                c        = int'(LAYER_COLUMN[(l * LAYER_DEGREE + p) * 8 +: 8]);
                shift    = int'(LAYER_SHIFT[(l * LAYER_DEGREE + p) * 6 +: 6]);
                previous = previous_shift(c, l);
                if (first && int'(COLUMN_LAYER[(c * 4) * 3 +: 3]) == l) begin
                    previous = 0;
                end
                table_bits[(l * 128 + p) * 6 +: 6] = 6'((shift - previous + 64) % 64);
            end
        end
        return table_bits;
    endfunction

    localparam logic [ENTRIES*8-1:0] COLUMN_TABLE         = column_table();
    localparam logic [ENTRIES*6-1:0] ROTATION_FIRST_TABLE = rotation_table(1'b1);
    localparam logic [ENTRIES*6-1:0] ROTATION_LATER_TABLE = rotation_table(1'b0);

    // ------------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------------

    logic [9:0] entry;

    assign entry          = {layer, position};
    assign column         = COLUMN_TABLE[entry * 8 +: 8];
    assign rotation_first = ROTATION_FIRST_TABLE[entry * 6 +: 6];
    assign rotation_later = ROTATION_LATER_TABLE[entry * 6 +: 6];

endmodule
