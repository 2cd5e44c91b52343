// ------------------------------------------------------------------------------
// fab_parser.sv
// Fabric packet parser and configuration registers
// ------------------------------------------------------------------------------

module fab_parser (
    input  logic         clk,
    input  logic         reset,

    // Beats from the input buffer
    input  logic         beat_valid,
    output logic         beat_ready,
    input  logic [255:0] beat_data,
    input  logic         beat_first,
    input  logic         beat_last,

    // Stream FIFO entries
    output logic         entry_valid,
    input  logic         entry_ready,
    output logic         entry_header,
    output logic         entry_write,
    output logic         entry_end,
    output logic         entry_bad,
    output logic [5:0]   entry_line,
    output logic         entry_half,
    output logic [255:0] entry_payload
);

    localparam logic [7:0] TYPE_MERGE         = 8'h01;
    localparam logic [7:0] TYPE_CONFIGURATION = 8'h02;

    logic        in_request;
    logic [63:0] remaining;
    logic        half;
    logic [3:0]  cap;
    logic [1:0]  offset;

    logic [7:0]  beat_type;
    logic [15:0] beat_tag;
    logic [63:0] beat_mask;
    logic [3:0]  beat_cap;
    logic [1:0]  beat_offset;
    logic        is_merge;
    logic        is_configuration;
    logic [5:0]  line;
    logic [63:0] line_onehot;
    logic        last_expected;
    logic        entry_taken;

    assign beat_type   = beat_data[7:0];
    assign beat_tag    = beat_data[31:16];
    assign beat_mask   = beat_data[127:64];
    assign beat_cap    = beat_data[35:32];
    assign beat_offset = beat_data[41:40];

    assign is_merge         = beat_first && beat_type == TYPE_MERGE;
    assign is_configuration = beat_first && beat_type == TYPE_CONFIGURATION;

    // ------------------------------------------------------------------------
    // Line order
    // ------------------------------------------------------------------------

    always_comb begin
        line = '0;
        for (int index = 63; index >= 0; index--) begin
            if (remaining[index]) begin
                line = 6'(index);
            end
        end
    end

    assign line_onehot   = 64'd1 << line;
    assign last_expected = half && (remaining & ~line_onehot) == '0;

    // ------------------------------------------------------------------------
    // Entry decode
    // ------------------------------------------------------------------------

    // A first beat inside a request closes it as malformed with an entry of
    // its own and is then taken again as the start of the next packet.
    always_comb begin
        entry_valid   = 1'b0;
        entry_header  = 1'b0;
        entry_write   = 1'b0;
        entry_end     = 1'b0;
        entry_bad     = 1'b0;
        entry_line    = line;
        entry_half    = half;
        entry_payload = beat_data;

        if (beat_valid && in_request) begin
            entry_valid = 1'b1;
            if (beat_first) begin
                entry_end = 1'b1;
                entry_bad = 1'b1;
            end else begin
                entry_write = 1'b1;
                entry_end   = beat_last || last_expected;
                entry_bad   = beat_last != last_expected;
            end
        end else if (beat_valid && is_merge) begin
            entry_valid   = 1'b1;
            entry_header  = 1'b1;
            entry_end     = beat_last || beat_mask == '0;
            entry_bad     = beat_last != (beat_mask == '0);
            entry_payload = {170'd0, offset, cap, beat_mask, beat_tag};
        end
    end

    assign entry_taken = entry_valid && entry_ready;

    always_comb begin
        if (!beat_valid) begin
            beat_ready = 1'b0;
        end else if (in_request && beat_first) begin
            beat_ready = 1'b0;
        end else if (entry_valid) begin
            beat_ready = entry_taken;
        end else begin
            beat_ready = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Request state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            in_request <= 1'b0;
            remaining  <= '0;
            half       <= 1'b0;
        end else if (entry_taken && entry_header) begin
            in_request <= !entry_end;
            remaining  <= beat_mask;
            half       <= 1'b0;
        end else if (entry_taken) begin
            in_request <= !entry_end;
            half       <= !half;
            if (half) begin
                remaining <= remaining & ~line_onehot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            cap    <= 4'd8;
            offset <= 2'd1;
        end else if (beat_valid && !in_request && is_configuration && beat_last && beat_cap != '0) begin
            cap    <= beat_cap;
            offset <= beat_offset;
        end
    end

endmodule
