// ------------------------------------------------------------------------------
// ldpc_column_table.sv
// Layers and relative shifts of each block column
// ------------------------------------------------------------------------------

module ldpc_column_table
    import ldpc_code_pkg::*;
(
    input  logic [7:0]  column,
    output logic [11:0] layers,
    output logic [17:0] relative_shifts,
    output logic [5:0]  last_shift
);

    // layers holds the column's four layers in ascending order, 3 bits each.
    // relative_shifts holds shift k less the last shift for k = 0 to 2, which
    // rotates a word in the last layer's lane order into layer k's order.

    localparam int ENTRIES = 256;

    // ------------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------------

    function automatic logic [ENTRIES*12-1:0] layer_table();
        logic [ENTRIES*12-1:0] table_bits;
        table_bits = '0;
        for (int c = 0; c < COLUMNS; c++) begin
            table_bits[c * 12 +: 12] = COLUMN_LAYER[c * 12 +: 12];
        end
        return table_bits;
    endfunction

    function automatic logic [ENTRIES*18-1:0] relative_table();
        logic [ENTRIES*18-1:0] table_bits;
        int                    last;
        int                    shift;
        table_bits = '0;
        for (int c = 0; c < COLUMNS; c++) begin
            last = int'(COLUMN_SHIFT[(c * 4 + 3) * 6 +: 6]);
            for (int k = 0; k < 3; k++) begin
                shift = int'(COLUMN_SHIFT[(c * 4 + k) * 6 +: 6]);
                table_bits[c * 18 + k * 6 +: 6] = 6'((shift - last + 64) % 64);
            end
        end
        return table_bits;
    endfunction

    function automatic logic [ENTRIES*6-1:0] last_shift_table();
        logic [ENTRIES*6-1:0] table_bits;
        table_bits = '0;
        for (int c = 0; c < COLUMNS; c++) begin
            table_bits[c * 6 +: 6] = COLUMN_SHIFT[(c * 4 + 3) * 6 +: 6];
        end
        return table_bits;
    endfunction

    localparam logic [ENTRIES*12-1:0] LAYER_TABLE      = layer_table();
    localparam logic [ENTRIES*18-1:0] RELATIVE_TABLE   = relative_table();
    localparam logic [ENTRIES*6-1:0]  LAST_SHIFT_TABLE = last_shift_table();

    // ------------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------------

    assign layers          = LAYER_TABLE[column * 12 +: 12];
    assign relative_shifts = RELATIVE_TABLE[column * 18 +: 18];
    assign last_shift      = LAST_SHIFT_TABLE[column * 6 +: 6];

endmodule
