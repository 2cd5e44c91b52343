// ------------------------------------------------------------------------------
// llr_loader.sv
// LLR port, page framing and codeword staging
// ------------------------------------------------------------------------------

module llr_loader (
    input  logic         clk_llr,
    input  logic         reset_llr,
    input  logic         llr_port_open,
    input  logic         clk_core,
    input  logic         reset_core,
    input  logic         scan_en,

    // LLR domain state for the flush
    input  logic         llr_domain_ready,
    output logic         flush_done,

    // LLR stream
    input  logic [47:0]  llr_tdata,
    input  logic [18:0]  llr_tuser,
    input  logic         llr_tlast,
    input  logic         llr_tvalid,
    output logic         llr_tready,

    // Tracker
    output logic         page_query_valid,
    output logic [15:0]  page_query_tag,
    output logic         page_query_probe,
    input  logic         page_reply_valid,
    input  logic         page_reply_load,
    input  logic         page_reply_owed,
    input  logic         page_reply_entry,
    output logic         page_end_valid,
    output logic         page_end_entry,
    output logic         page_end_abort,
    input  logic [1:0]   entry_abort,

    // Decoder
    output logic [1:0]   stage_valid,
    output logic [1:0]   stage_entry,
    output logic [3:0]   stage_codeword,
    input  logic [1:0]   stage_release,
    input  logic         stage_read,
    input  logic [7:0]   stage_address,
    output logic [255:0] stage_data
);

    localparam int BEAT_WIDTH = 68;
    localparam int LAST_BEAT  = 543;

    // ========================================================================
    // LLR clock domain
    // ========================================================================

    logic                  buffered_valid;
    logic                  buffered_ready;
    logic [BEAT_WIDTH-1:0] buffered_data;

    skid_buffer #(
        .WIDTH (BEAT_WIDTH)
    ) u_input (
        .clk       (clk_llr),
        .reset     (reset_llr),
        .enable    (llr_port_open),
        .in_valid  (llr_tvalid),
        .in_ready  (llr_tready),
        .in_data   ({llr_tlast, llr_tuser, llr_tdata}),
        .out_valid (buffered_valid),
        .out_ready (buffered_ready),
        .out_data  (buffered_data)
    );

    // ========================================================================
    // Crossing and flush
    // ========================================================================

    // The core side of the beat FIFO is held in reset for as long as the LLR
    // domain is seen out of service, and flush_done tells the LLR port when
    // that has ended.
    logic                  llr_seen_ready;
    logic                  flush;
    logic                  write_reset;
    logic                  fifo_valid;
    logic                  fifo_ready;
    logic [BEAT_WIDTH-1:0] fifo_data;

    sync_bit u_ready_sync (
        .clk      (clk_core),
        .data_in  (llr_domain_ready),
        .data_out (llr_seen_ready)
    );

    assign flush = !llr_seen_ready;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            flush_done <= 1'b0;
        end else begin
            flush_done <= llr_seen_ready;
        end
    end

    // The write pointer takes the LLR reset one cycle late. The core then
    // stops reading at least a clk_llr cycle before the pointer jumps, even
    // when its synchronizer misses the first sample of the closing.
    always_ff @(posedge clk_llr) begin
        write_reset <= reset_llr;
    end

    async_fifo #(
        .WIDTH      (BEAT_WIDTH),
        .DEPTH_LOG2 (3)
    ) u_beats (
        .write_clk   (clk_llr),
        .write_reset (write_reset),
        .write_valid (buffered_valid),
        .write_ready (buffered_ready),
        .write_data  (buffered_data),
        .read_clk    (clk_core),
        .read_reset  (reset_core || flush),
        .read_valid  (fifo_valid),
        .read_ready  (fifo_ready),
        .read_data   (fifo_data)
    );

    // ========================================================================
    // Core clock domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Beat head
    // ------------------------------------------------------------------------

    logic        head_valid;
    logic        head_done;
    logic [47:0] head_llrs;
    logic [15:0] head_tag;
    logic [1:0]  head_codeword;
    logic        head_first;
    logic        head_last;

    assign fifo_ready = !head_valid || head_done;

    always_ff @(posedge clk_core) begin
        if (reset_core || flush) begin
            head_valid <= 1'b0;
        end else if (fifo_ready) begin
            head_valid <= fifo_valid;
        end

        if (fifo_ready && fifo_valid) begin
            {head_last, head_first, head_codeword, head_tag, head_llrs} <= fifo_data;
        end
    end

    // ------------------------------------------------------------------------
    // Framing state
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        HUNT,
        QUERY,
        RESUME,
        PROBE,
        LOAD,
        FINISH
    } state_t;

    state_t      state;
    logic [15:0] page_tag;
    logic        page_entry;
    logic [1:0]  codeword;
    logic [9:0]  beat;
    logic        turn;
    logic        query_void;
    logic        finish_abort;

    logic        sealing;
    logic        seal_buffer;
    logic        seal_entry;
    logic [1:0]  seal_codeword;
    logic        seal_complete;

    logic        beat_expected;
    logic        buffer_free;
    logic        packer_ready;
    logic        pack;
    logic        discard;
    logic        codeword_last;

    assign beat_expected = head_tag == page_tag
                           && head_codeword == codeword
                           && head_first == (beat == '0)
                           && head_last == (beat == 10'(LAST_BEAT));

    assign buffer_free   = beat != '0 || (!stage_valid[turn] && !(sealing && seal_buffer == turn));
    assign codeword_last = beat == 10'(LAST_BEAT);

    // Load only when the staging buffer and the packer can take the beat,
    // and never start a second seal while one is open
    assign pack = state == LOAD && head_valid && !flush && !entry_abort[page_entry]
                  && beat_expected && buffer_free && packer_ready
                  && !(codeword_last && sealing);

    // Drop the partial codeword when the page breaks off
    assign discard = state == LOAD
                     && (flush || entry_abort[page_entry] || (head_valid && !beat_expected));

    // A page that ends before its first beat is packed also drops that beat.
    // Judged afresh, it would start the same page again.
    always_comb begin
        head_done = 1'b0;
        if ((state == HUNT || state == RESUME) && head_valid) begin
            head_done = !(head_first && head_codeword == '0);
        end else if (state == QUERY && page_reply_valid && !page_reply_load && !query_void) begin
            head_done = head_valid;
        end else if (state == PROBE && page_reply_valid && !page_reply_owed && !query_void) begin
            head_done = head_valid;
        end else if (pack) begin
            head_done = 1'b1;
        end else if (state == LOAD && !flush && codeword == '0 && beat == '0
                     && (entry_abort[page_entry] || !beat_expected)) begin
            head_done = head_valid;
        end
    end

    // A flush during a query drops the page start, but the tracker still
    // answers and may already have given the page an entry. The loader keeps
    // that entry in RESUME and loads the page when it is sent again from
    // codeword 0, so the request ends as if it had stayed owed.
    // In RESUME the start of another page is probed at the tracker. A page
    // that nobody owes is drained and the entry keeps waiting. A page that a
    // younger request owes ends the entry with an abort, and its first beat is
    // then judged afresh.
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            state          <= HUNT;
            codeword       <= '0;
            beat           <= '0;
            turn           <= 1'b0;
            query_void     <= 1'b0;
            finish_abort   <= 1'b0;
            page_end_valid <= 1'b0;
            page_end_entry <= 1'b0;
            page_end_abort <= 1'b0;
        end else begin
            page_end_valid <= 1'b0;

            case (state)
                HUNT: begin
                    if (head_valid && head_first && head_codeword == '0 && !flush) begin
                        state      <= QUERY;
                        page_tag   <= head_tag;
                        query_void <= 1'b0;
                    end
                end

                QUERY: begin
                    if (flush) begin
                        query_void <= 1'b1;
                    end
                    if (page_reply_valid && page_reply_load) begin
                        page_entry <= page_reply_entry;
                        codeword   <= '0;
                        beat       <= '0;
                        if (query_void || flush) begin
                            state <= RESUME;
                        end else begin
                            state <= LOAD;
                        end
                    end else if (page_reply_valid) begin
                        state <= HUNT;
                    end
                end

                RESUME: begin
                    if (entry_abort[page_entry]) begin
                        state        <= FINISH;
                        finish_abort <= 1'b0;
                    end else if (head_valid && head_first && head_codeword == '0 && !flush) begin
                        if (head_tag == page_tag) begin
                            state <= LOAD;
                        end else begin
                            state      <= PROBE;
                            query_void <= 1'b0;
                        end
                    end
                end

                PROBE: begin
                    if (flush) begin
                        query_void <= 1'b1;
                    end
                    if (page_reply_valid) begin
                        if (page_reply_owed && !query_void && !flush && !entry_abort[page_entry]) begin
                            state        <= FINISH;
                            finish_abort <= 1'b1;
                        end else begin
                            state <= RESUME;
                        end
                    end
                end

                LOAD: begin
                    if (flush) begin
                        state        <= FINISH;
                        finish_abort <= 1'b1;
                    end else if (entry_abort[page_entry]) begin
                        state        <= FINISH;
                        finish_abort <= 1'b0;
                    end else if (head_valid && !beat_expected) begin
                        state        <= FINISH;
                        finish_abort <= 1'b1;
                    end else if (pack && codeword_last) begin
                        beat     <= '0;
                        codeword <= codeword + 1'b1;
                        turn     <= !turn;
                        if (codeword == 2'd3) begin
                            state        <= FINISH;
                            finish_abort <= 1'b0;
                        end
                    end else if (pack) begin
                        beat <= beat + 1'b1;
                    end
                end

                default: begin
                    if (!sealing) begin
                        state          <= HUNT;
                        page_end_valid <= 1'b1;
                        page_end_entry <= page_entry;
                        page_end_abort <= finish_abort;
                    end
                end
            endcase
        end
    end

    // A probe asks for the waiting first beat's tag, which the tracker takes
    // in the first cycle of the query
    assign page_query_valid = state == QUERY || state == PROBE;
    assign page_query_tag   = state == PROBE ? head_tag : page_tag;
    assign page_query_probe = state == PROBE;

    // ------------------------------------------------------------------------
    // Packing
    // ------------------------------------------------------------------------

    // Beat n is column n/4, quarter n mod 4. Quarters 0 and 1 go to macro 0,
    // 2 and 3 to macro 1, and each macro sees eight 48-bit chunks per group of
    // four columns, which make three words.
    logic [7:0]   column;
    logic         macro_select;
    logic [2:0]   chunk;
    logic [5:0]   group;
    logic [7:0]   fill;
    logic         word_complete;
    logic [1:0]   word_in_group;
    logic [7:0]   word_address;

    logic [127:0] assembly [2];
    logic [175:0] chunk_mask;
    logic [175:0] chunk_bits;
    logic [175:0] combined;

    logic [1:0]   pending_valid;
    logic [127:0] pending_data [2];
    logic [7:0]   pending_address [2];
    logic [1:0]   macro_write;
    logic [1:0]   pending_load;

    assign column        = beat[9:2];
    assign macro_select  = beat[1];
    assign chunk         = {column[1:0], beat[0]};
    assign group         = column[7:2];
    assign word_complete = chunk == 3'd2 || chunk == 3'd5 || chunk == 3'd7;
    assign packer_ready  = !(word_complete && pending_valid[macro_select]);

    always_comb begin
        case (chunk)
            3'd0:    fill = 8'd0;
            3'd1:    fill = 8'd48;
            3'd2:    fill = 8'd96;
            3'd3:    fill = 8'd16;
            3'd4:    fill = 8'd64;
            3'd5:    fill = 8'd112;
            3'd6:    fill = 8'd32;
            default: fill = 8'd80;
        endcase

        case (chunk)
            3'd2:    word_in_group = 2'd0;
            3'd5:    word_in_group = 2'd1;
            default: word_in_group = 2'd2;
        endcase

        // Shift the chunk into place instead of writing combined[fill +: 48].
        // Yosys writes that select with a negative base, which Verilator
        // evaluates wrongly, and netlist simulations then lose the chunk.
        chunk_mask = 176'({48{1'b1}}) << fill;
        chunk_bits = 176'(head_llrs) << fill;
        combined   = ({48'd0, assembly[macro_select]} & ~chunk_mask) | chunk_bits;
    end

    assign word_address = {turn, 7'(group * 3 + word_in_group)};

    always_ff @(posedge clk_core) begin
        if (pack) begin
            assembly[macro_select] <= word_complete ? {80'd0, combined[175:128]} : combined[127:0];
        end
    end

    // ------------------------------------------------------------------------
    // Staging writes
    // ------------------------------------------------------------------------

    // A word waits in its macro's pending register while the decoder reads.
    // On a discard, only words of the buffer being filled are dropped, because
    // the other buffer may still be sealing.
    for (genvar m = 0; m < 2; m++) begin : g_pending
        logic         pending_clock;
        logic [127:0] data;
        logic [7:0]   address;

        assign pending_data[m]    = data;
        assign pending_address[m] = address;
        assign macro_write[m]  = pending_valid[m] && !stage_read;
        assign pending_load[m] = pack && word_complete && macro_select == m;

        clock_gate u_pending_gate (
            .clk         (clk_core),
            .enable      (pending_load[m]),
            .test_enable (scan_en),
            .gated_clk   (pending_clock)
        );

        always_ff @(posedge pending_clock) begin
            data    <= combined[127:0];
            address <= word_address;
        end

        always_ff @(posedge clk_core) begin
            if (reset_core) begin
                pending_valid[m] <= 1'b0;
            end else if (pending_load[m]) begin
                pending_valid[m] <= 1'b1;
            end else if (macro_write[m]) begin
                pending_valid[m] <= 1'b0;
            end else if (discard && pending_address[m][7] == turn) begin
                pending_valid[m] <= 1'b0;
            end
        end
    end

    logic [127:0] stage_read_data [2];

    sram_sp_256x128 u_stage0 (
        .clk        (clk_core),
        .read       (stage_read),
        .write      (macro_write[0]),
        .address    (stage_read ? stage_address : pending_address[0]),
        .write_data (pending_data[0]),
        .read_data  (stage_read_data[0])
    );

    sram_sp_256x128 u_stage1 (
        .clk        (clk_core),
        .read       (stage_read),
        .write      (macro_write[1]),
        .address    (stage_read ? stage_address : pending_address[1]),
        .write_data (pending_data[1]),
        .read_data  (stage_read_data[1])
    );

    assign stage_data = {stage_read_data[1], stage_read_data[0]};

    // ------------------------------------------------------------------------
    // Sealing and staging handshake
    // ------------------------------------------------------------------------

    // A codeword is staged once neither pending register still holds one of
    // its words
    assign seal_complete = sealing
                           && !(pending_valid[0] && pending_address[0][7] == seal_buffer)
                           && !(pending_valid[1] && pending_address[1][7] == seal_buffer);

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            sealing     <= 1'b0;
            stage_valid <= '0;
        end else begin
            if (pack && codeword_last) begin
                sealing       <= 1'b1;
                seal_buffer   <= turn;
                seal_entry    <= page_entry;
                seal_codeword <= codeword;
            end else if (seal_complete) begin
                sealing <= 1'b0;
            end

            for (int buffer = 0; buffer < 2; buffer++) begin
                if (seal_complete && seal_buffer == 1'(buffer)) begin
                    stage_valid[buffer]           <= 1'b1;
                    stage_entry[buffer]           <= seal_entry;
                    stage_codeword[2*buffer +: 2] <= seal_codeword;
                end else if (stage_release[buffer]) begin
                    stage_valid[buffer] <= 1'b0;
                end
            end
        end
    end

endmodule
