// ------------------------------------------------------------------------------
// ldpc_minima_store.sv
// Prefetched and current minima of the layer in phase 1
// ------------------------------------------------------------------------------

module ldpc_minima_store #(
    parameter int LANES = 64,
    parameter int WORDS = 17
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic [WORDS-1:0]       prefetch_load,
    input  logic [LANES-1:0]       prefetch_data,
    input  logic                   copy,
    output logic [LANES*WORDS-1:0] old_records
);

    // Word w of a layer's minima holds bit w of every lane's record, and lane i's
    // record is old_records[WORDS*i +: WORDS].

    logic [LANES-1:0] prefetch [WORDS];
    logic             copy_clk;

    // ------------------------------------------------------------------------------
    // Prefetch words
    // ------------------------------------------------------------------------------

    for (genvar w = 0; w < WORDS; w++) begin : g_word
        logic             word_clk;
        logic [LANES-1:0] bits;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (prefetch_load[w]),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            bits <= prefetch_data;
        end

        assign prefetch[w] = bits;
    end

    // ------------------------------------------------------------------------------
    // Current layer
    // ------------------------------------------------------------------------------

    clock_gate u_gate_copy (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        for (genvar w = 0; w < WORDS; w++) begin : g_bit
            always_ff @(posedge copy_clk) begin
                old_records[WORDS*i + w] <= prefetch[w][i];
            end
        end
    end

endmodule
