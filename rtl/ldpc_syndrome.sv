// ------------------------------------------------------------------------------
// ldpc_syndrome.sv
// Per-slot syndrome folded from each column's last write
// ------------------------------------------------------------------------------

module ldpc_syndrome (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        fold,
    input  logic        fold_slot,
    input  logic [63:0] decisions,
    input  logic [2:0]  last_layer,
    input  logic [8:0]  other_layers,
    input  logic [17:0] relative_shifts,
    input  logic [1:0]  clear,
    output logic [1:0]  nonzero
);

    // The banks change at the end of the cycle of the fold, and nonzero shows
    // them in the next cycle.

    // ------------------------------------------------------------------------------
    // Rotation into the column's other layers
    // ------------------------------------------------------------------------------

    function automatic logic [63:0] rotate(input logic [63:0] value, input logic [5:0] amount);
        logic [127:0] doubled;
        doubled = {value, value} >> amount;
        return doubled[63:0];
    endfunction

    logic [63:0] rotated [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            rotated[k] = rotate(decisions, relative_shifts[6*k +: 6]);
        end
    end

    // ------------------------------------------------------------------------------
    // Contributions
    // ------------------------------------------------------------------------------

    logic [63:0] contribution [8];

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            contribution[j] = (last_layer == 3'(j)) ? decisions : 64'd0;
            for (int k = 0; k < 3; k++) begin
                if (other_layers[3*k +: 3] == 3'(j)) begin
                    contribution[j] = contribution[j] | rotated[k];
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------------

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic        bank_clk;
        logic [63:0] bank [8];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (clear[s] || (fold && fold_slot == 1'(s))),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            for (int j = 0; j < 8; j++) begin
                bank[j] <= clear[s] ? 64'd0 : bank[j] ^ contribution[j];
            end
        end

        // Zero check
        always_comb begin
            nonzero[s] = 1'b0;
            for (int j = 0; j < 8; j++) begin
                nonzero[s] = nonzero[s] | (|bank[j]);
            end
        end
    end

endmodule
