// ------------------------------------------------------------------------------
// encoder_syndrome.sv
// Layer syndromes of the data columns, two circulants a cycle
// ------------------------------------------------------------------------------

module encoder_syndrome
    import ldpc_code_pkg::*;
(
    input  logic         clk,
    input  logic         reset,

    input  logic         word_valid,
    input  logic [5:0]   word_index,
    input  logic [127:0] word_data,

    output logic         busy,
    output logic         update_valid,
    output logic [511:0] update
);

    // --------------------------------------------------------------------------
    // Word hold, four steps a word
    // --------------------------------------------------------------------------

    // Step bit 1 picks the column of the word and step bit 0 the pair of
    // circulants (layers k = 0, 1 or k = 2, 3 of the column)
    logic         hold_valid;
    logic [1:0]   hold_step;
    logic [5:0]   hold_index;
    logic [127:0] hold_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            hold_valid <= 1'b0;
            hold_step  <= '0;
        end else if (word_valid) begin
            hold_valid <= 1'b1;
            hold_step  <= '0;
        end else if (hold_valid) begin
            hold_valid <= hold_step != 2'd3;
            hold_step  <= hold_step + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            hold_index <= word_index;
            hold_data  <= word_data;
        end
    end

    // --------------------------------------------------------------------------
    // Circulant lookup
    // --------------------------------------------------------------------------

    logic [6:0]  column;
    logic        pair;
    logic [63:0] column_value;

    assign column       = {hold_index, hold_step[1]};
    assign pair         = hold_step[0];
    assign column_value = hold_step[1] ? hold_data[127:64] : hold_data[63:0];

    // Circulants in the order of the walk, two to an entry: entry 2c + pair
    // holds layers and shifts of circulants k = 2 pair and 2 pair + 1 of column c
    typedef struct packed {
        logic [2:0] layer_high;
        logic [5:0] shift_high;
        logic [2:0] layer_low;
        logic [5:0] shift_low;
    } circulant_pair_t;

    function automatic circulant_pair_t pair_of(int index);
        circulant_pair_t value;
        value.shift_low  = COLUMN_SHIFT[(index * 2) * 6 +: 6];
        value.layer_low  = COLUMN_LAYER[(index * 2) * 3 +: 3];
        value.shift_high = COLUMN_SHIFT[(index * 2 + 1) * 6 +: 6];
        value.layer_high = COLUMN_LAYER[(index * 2 + 1) * 3 +: 3];
        return value;
    endfunction

    circulant_pair_t circulant_table [256];
    circulant_pair_t circulant;

    always_comb begin
        for (int index = 0; index < 256; index++) begin
            circulant_table[index] = pair_of(index);
        end
    end

    assign circulant = circulant_table[{column, pair}];

    logic        lookup_valid;
    logic [63:0] lookup_value;
    logic [5:0]  lookup_shift [2];
    logic [2:0]  lookup_layer [2];

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= hold_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (hold_valid) begin
            lookup_value <= column_value;
            lookup_shift[0] <= circulant.shift_low;
            lookup_layer[0] <= circulant.layer_low;
            lookup_shift[1] <= circulant.shift_high;
            lookup_layer[1] <= circulant.layer_high;
        end
    end

    // --------------------------------------------------------------------------
    // Rotation
    // --------------------------------------------------------------------------

    logic [63:0] rotated [2];

    for (genvar j = 0; j < 2; j++) begin : g_rotator
        encoder_rotator u_rotator (
            .value    (lookup_value),
            .rotation (lookup_shift[j]),
            .rotated  (rotated[j])
        );
    end

    logic        layer_valid;
    logic [63:0] layer_value [2];
    logic [2:0]  layer_index [2];

    always_ff @(posedge clk) begin
        if (reset) begin
            layer_valid <= 1'b0;
        end else begin
            layer_valid <= lookup_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            for (int j = 0; j < 2; j++) begin
                layer_value[j] <= rotated[j];
                layer_index[j] <= lookup_layer[j];
            end
        end
    end

    // --------------------------------------------------------------------------
    // Layer updates
    // --------------------------------------------------------------------------

    // The layers of a column are distinct and listed in ascending order, so
    // circulant k lands in layers k to k + 4 and rotator j serves layers j to j + 6
    always_comb begin
        for (int layer = 0; layer < 8; layer++) begin
            update[layer * 64 +: 64] = '0;
            for (int j = 0; j < 2; j++) begin
                if (layer >= j && layer <= j + 6 && layer_index[j] == 3'(layer)) begin
                    update[layer * 64 +: 64] = update[layer * 64 +: 64] | layer_value[j];
                end
            end
        end
    end

    assign update_valid = layer_valid;
    assign busy         = hold_valid || lookup_valid || layer_valid;

endmodule
