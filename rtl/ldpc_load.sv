// ------------------------------------------------------------------------------
// ldpc_load.sv
// Staged LLRs into a slot's APP macros
// ------------------------------------------------------------------------------

module ldpc_load (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic [1:0]   stage_valid,
    input  logic [1:0]   stage_entry,
    input  logic [3:0]   stage_codeword,
    output logic [1:0]   stage_release,
    output logic         stage_read,
    output logic [7:0]   stage_address,
    input  logic [255:0] stage_data,
    input  logic [1:0]   entry_abort,

    input  logic [1:0]   slot_idle,
    output logic         load_start,
    output logic         load_entry,
    output logic [1:0]   load_index,
    output logic         load_slot,
    output logic         load_done,

    output logic         app_write,
    output logic [7:0]   app_column,
    output logic [383:0] app_data
);

    // Four half-columns of 96 bits fill three 128-bit staging words, so a group
    // of four columns is read in three cycles and written in four.

    // The buffer is released and the slot handed back once the last staging
    // word is in, three cycles before the last APP write. A slot reads its APP
    // no sooner than four cycles after it is handed back.
    localparam int DONE_STEP = 136;
    localparam int LAST_STEP = 139;

    logic       take;
    logic       loading;
    logic [7:0] step;
    logic [1:0] holdoff;
    logic       take_valid;
    logic       take_aborted;
    logic       start_ready;

    // ------------------------------------------------------------------------------
    // Buffer turn
    // ------------------------------------------------------------------------------

    // Hold off a few cycles after each release so that the loader has cleared
    // stage_valid before the same buffer is looked at again.

    assign take_valid   = stage_valid[take] && !loading && holdoff == 2'd0;
    assign take_aborted = entry_abort[stage_entry[take]];
    assign start_ready  = take_valid && !take_aborted && slot_idle != 2'b00;

    assign load_start = start_ready;
    assign load_entry = stage_entry[take];
    assign load_index = stage_codeword[2*take +: 2];

    always_ff @(posedge clk) begin
        if (reset) begin
            take          <= 1'b0;
            loading       <= 1'b0;
            step          <= 8'd0;
            holdoff       <= 2'd0;
            load_slot     <= 1'b0;
            load_done     <= 1'b0;
            stage_release <= 2'b00;
        end else begin
            load_done     <= 1'b0;
            stage_release <= 2'b00;
            if (holdoff != 2'd0) begin
                holdoff <= holdoff - 2'd1;
            end

            if (take_valid && take_aborted) begin
                stage_release[take] <= 1'b1;
                take                <= !take;
                holdoff             <= 2'd3;
            end else if (start_ready) begin
                loading   <= 1'b1;
                step      <= 8'd0;
                load_slot <= !slot_idle[0];
            end

            if (loading) begin
                step <= step + 8'd1;
                if (step == 8'(DONE_STEP)) begin
                    load_done           <= 1'b1;
                    stage_release[take] <= 1'b1;
                    take                <= !take;
                    holdoff             <= 2'd3;
                end
                if (step == 8'(LAST_STEP)) begin
                    loading <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Staging reads
    // ------------------------------------------------------------------------------

    logic [6:0] word;

    assign word = 7'(3 * step[7:2]) + 7'(step[1:0]);

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_read <= 1'b0;
        end else begin
            stage_read <= loading && step < 8'd136 && step[1:0] != 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        stage_address <= {take, word};
    end

    // ------------------------------------------------------------------------------
    // Column assembly
    // ------------------------------------------------------------------------------

    logic         data_clk;
    logic [255:0] data;
    logic [191:0] residue;
    logic [1:0]   phase;
    logic [191:0] halves;

    clock_gate u_gate_data (
        .clk         (clk),
        .enable      (loading),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    assign phase = 2'(step - 8'd3);

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            case (phase)
                2'd0:    halves[96*h +: 96] = data[128*h +: 96];
                2'd1:    halves[96*h +: 96] = {data[128*h +: 64], residue[96*h +: 32]};
                2'd2:    halves[96*h +: 96] = {data[128*h +: 32], residue[96*h +: 64]};
                default: halves[96*h +: 96] = residue[96*h +: 96];
            endcase
        end
    end

    always_ff @(posedge data_clk) begin
        data <= stage_data;
        for (int h = 0; h < 2; h++) begin
            case (phase)
                2'd0:    residue[96*h +: 32] <= data[128*h + 96 +: 32];
                2'd1:    residue[96*h +: 64] <= data[128*h + 64 +: 64];
                2'd2:    residue[96*h +: 96] <= data[128*h + 32 +: 96];
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------------
    // APP values, 4 x LLR
    // ------------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            logic [2:0] llr;
            logic [2:0] magnitude;
            llr       = halves[3*i +: 3];
            magnitude = llr[2] ? 3'(-llr) : llr;
            app_data[6*i +: 6] = {llr[2], magnitude, 2'b00};
        end
    end

    assign app_write  = loading && step >= 8'd3 && step < 8'(3 + 136);
    assign app_column = step - 8'd3;

endmodule
