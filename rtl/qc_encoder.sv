// ------------------------------------------------------------------------------
// qc_encoder.sv
// Merge of dirty and decoded lines, parity, program stream
// ------------------------------------------------------------------------------

module qc_encoder (
    input  logic         clk_core,
    input  logic         reset_core,
    input  logic         scan_en,

    // Program stream
    output logic [127:0] prg_tdata,
    output logic [17:0]  prg_tuser,
    output logic         prg_tlast,
    output logic         prg_tvalid,
    input  logic         prg_tready,
    input  logic         prg_port_open,

    // Tracker
    input  logic         encode_valid,
    output logic         encode_ready,
    input  logic         encode_entry,
    input  logic [15:0]  encode_tag,
    input  logic [63:0]  encode_mask,
    output logic         merge_read_valid,
    input  logic         merge_read_ready,
    output logic [7:0]   merge_read_address,
    input  logic [127:0] merge_read_data,
    output logic         region_done_valid,
    output logic [1:0]   region_done_index,
    output logic         page_done_valid,

    // Dirty buffers
    output logic         dirty_read,
    output logic         dirty_buffer,
    output logic [7:0]   dirty_address,
    input  logic [127:0] dirty_data
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_PASS1,
        STATE_SYNDROME,
        STATE_PROGRAM,
        STATE_PASS2,
        STATE_PARITY,
        STATE_PAGE_END
    } state_t;

    state_t      state;
    logic        page_entry;
    logic [15:0] page_tag;
    logic [63:0] page_mask;
    logic [1:0]  codeword;
    logic [5:0]  word;
    logic [1:0]  parity_beat;

    // --------------------------------------------------------------------------
    // Read issue
    // --------------------------------------------------------------------------

    logic       word_dirty;
    logic       read_slot;
    logic       read_taken;
    logic       return_valid;
    logic       return_dirty;
    logic       return_syndrome;
    logic [5:0] return_word;
    logic [1:0] return_codeword;
    logic [1:0] queue_count;
    logic [1:0] read_wait;

    assign word_dirty = page_mask[{codeword, word[5:2]}];

    // Pass 1 takes a word every fourth cycle, the pace of the syndrome. Pass 2
    // keeps the beat queue from overflowing, counting the read whose data is
    // still on its way.
    always_comb begin
        read_slot = 1'b0;
        if (state == STATE_PASS1) begin
            read_slot = read_wait == 2'd0;
        end else if (state == STATE_PASS2) begin
            read_slot = (3'(queue_count) + 3'(return_valid)) < 3'd3;
        end
    end

    assign dirty_read         = read_slot && word_dirty;
    assign dirty_buffer       = page_entry;
    assign dirty_address      = {codeword, word};
    assign merge_read_valid   = read_slot && !word_dirty;
    assign merge_read_address = {codeword, word};
    assign read_taken         = dirty_read || (merge_read_valid && merge_read_ready);

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            read_wait    <= '0;
            return_valid <= 1'b0;
        end else begin
            return_valid <= read_taken;
            if (read_taken) begin
                read_wait <= 2'd3;
            end else if (read_wait != 2'd0) begin
                read_wait <= read_wait - 1'b1;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (read_taken) begin
            return_dirty    <= word_dirty;
            return_syndrome <= state == STATE_PASS1;
            return_word     <= word;
            return_codeword <= codeword;
        end
    end

    logic [127:0] return_data;

    assign return_data = return_dirty ? dirty_data : merge_read_data;

    // --------------------------------------------------------------------------
    // Syndrome and program
    // --------------------------------------------------------------------------

    logic         syndrome_busy;
    logic         update_valid;
    logic [511:0] update;
    logic         program_start;
    logic         program_busy;
    logic [511:0] parity;
    logic         clear;

    encoder_syndrome u_syndrome (
        .clk          (clk_core),
        .reset        (reset_core),
        .word_valid   (return_valid && return_syndrome),
        .word_index   (return_word),
        .word_data    (return_data),
        .busy         (syndrome_busy),
        .update_valid (update_valid),
        .update       (update)
    );

    encoder_program u_program (
        .clk          (clk_core),
        .reset        (reset_core),
        .scan_en      (scan_en),
        .clear        (clear),
        .update_valid (update_valid),
        .update       (update),
        .start        (program_start),
        .busy         (program_busy),
        .parity       (parity)
    );

    // --------------------------------------------------------------------------
    // Beat queue input
    // --------------------------------------------------------------------------

    logic         parity_push;
    logic         push_valid;
    logic [127:0] push_data;
    logic         push_last;

    // Parity beats go straight from the parity registers once the last data
    // word has entered the queue
    assign parity_push = state == STATE_PARITY && !return_valid && queue_count != 2'd3;

    assign push_valid = parity_push || (return_valid && !return_syndrome);
    assign push_data  = parity_push ? {parity[(2 * parity_beat + 1) * 64 +: 64], parity[2 * parity_beat * 64 +: 64]} : return_data;
    assign push_last  = parity_push && parity_beat == 2'd3;

    encoder_stream u_stream (
        .clk             (clk_core),
        .reset           (reset_core),
        .push_valid      (push_valid),
        .push_data       (push_data),
        .push_codeword   (parity_push ? codeword : return_codeword),
        .push_last       (push_last),
        .queue_count     (queue_count),
        .page_tag        (page_tag),
        .page_done_valid (page_done_valid),
        .prg_tdata       (prg_tdata),
        .prg_tuser       (prg_tuser),
        .prg_tlast       (prg_tlast),
        .prg_tvalid      (prg_tvalid),
        .prg_tready      (prg_tready),
        .prg_port_open   (prg_port_open)
    );

    // --------------------------------------------------------------------------
    // Page sequence
    // --------------------------------------------------------------------------

    assign encode_ready  = state == STATE_IDLE;
    assign program_start = state == STATE_SYNDROME && !syndrome_busy && !return_valid;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            state             <= STATE_IDLE;
            codeword          <= '0;
            word              <= '0;
            parity_beat       <= '0;
            clear             <= 1'b0;
            region_done_valid <= 1'b0;
            region_done_index <= '0;
        end else begin
            clear             <= 1'b0;
            region_done_valid <= 1'b0;

            if (read_taken) begin
                word <= word + 1'b1;
            end

            case (state)
                STATE_IDLE: begin
                    if (encode_valid) begin
                        state    <= STATE_PASS1;
                        codeword <= '0;
                        word     <= '0;
                        clear    <= 1'b1;
                    end
                end

                STATE_PASS1: begin
                    if (read_taken && word == 6'd63) begin
                        state <= STATE_SYNDROME;
                    end
                end

                STATE_SYNDROME: begin
                    if (program_start) begin
                        state <= STATE_PROGRAM;
                    end
                end

                STATE_PROGRAM: begin
                    if (!program_busy) begin
                        state <= STATE_PASS2;
                    end
                end

                STATE_PASS2: begin
                    if (read_taken && word == 6'd63) begin
                        state             <= STATE_PARITY;
                        parity_beat       <= '0;
                        region_done_valid <= 1'b1;
                        region_done_index <= codeword;
                    end
                end

                STATE_PARITY: begin
                    if (parity_push) begin
                        parity_beat <= parity_beat + 1'b1;
                        if (parity_beat == 2'd3) begin
                            if (codeword == 2'd3) begin
                                state <= STATE_PAGE_END;
                            end else begin
                                state    <= STATE_PASS1;
                                codeword <= codeword + 1'b1;
                                clear    <= 1'b1;
                            end
                        end
                    end
                end

                default: begin
                    if (page_done_valid) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk_core) begin
        if (encode_valid && encode_ready) begin
            page_entry <= encode_entry;
            page_tag   <= encode_tag;
            page_mask  <= encode_mask;
        end
    end

endmodule
