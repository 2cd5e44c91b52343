// ------------------------------------------------------------------------------
// tracker_entry.sv
// State of one tracker entry from header to free
// ------------------------------------------------------------------------------

module tracker_entry (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Header
    input  logic        allocate,
    input  logic        allocate_lost,
    input  logic [15:0] header_tag,
    input  logic [63:0] header_mask,
    input  logic [3:0]  header_cap,
    input  logic [1:0]  header_offset,

    // Events of this entry
    input  logic        packet_end,
    input  logic        packet_end_bad,
    input  logic        load_start,
    input  logic        load_end,
    input  logic        load_abort,
    input  logic        lost,
    input  logic        codeword_done,
    input  logic [1:0]  codeword_index,
    input  logic        codeword_ok,
    input  logic [3:0]  codeword_iterations,
    input  logic        encode_start,
    input  logic        page_done,
    input  logic        completion_grant,
    input  logic        decoder_busy,

    // State
    output logic        allocated,
    output logic        failed,
    output logic        loading,
    output logic        quiet,
    output logic        encode_request,
    output logic        completion_request,
    output logic [31:0] completion_data,
    output logic [15:0] tag,
    output logic [63:0] mask,
    output logic [3:0]  cap,
    output logic [1:0]  offset
);

    localparam logic [2:0] STATUS_OK            = 3'd0;
    localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd1;
    localparam logic [2:0] STATUS_MALFORMED     = 3'd2;
    localparam logic [2:0] STATUS_NO_LLR        = 3'd3;
    localparam logic [2:0] STATUS_LLR_ABORT     = 3'd4;

    // --------------------------------------------------------------------------
    // Header fields
    // --------------------------------------------------------------------------

    logic header_clock;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (allocate),
        .test_enable (scan_en),
        .gated_clk   (header_clock)
    );

    // The gate opens only on allocation, so the bank needs no load enable of its own
    always_ff @(posedge header_clock) begin
        tag    <= header_tag;
        mask   <= header_mask;
        cap    <= header_cap;
        offset <= header_offset;
    end

    // --------------------------------------------------------------------------
    // Failure
    // --------------------------------------------------------------------------

    logic       fail_malformed;
    logic       fail_lost;
    logic       fail_uncorrectable;
    logic       fail_abort;
    logic [2:0] fail_status;
    logic       encoding;

    assign fail_malformed     = packet_end && packet_end_bad;
    assign fail_lost          = lost;
    assign fail_uncorrectable = codeword_done && !codeword_ok;
    assign fail_abort         = load_end && load_abort;

    always_comb begin
        if (fail_malformed) begin
            fail_status = STATUS_MALFORMED;
        end else if (fail_lost) begin
            fail_status = STATUS_NO_LLR;
        end else if (fail_uncorrectable) begin
            fail_status = STATUS_UNCORRECTABLE;
        end else begin
            fail_status = STATUS_LLR_ABORT;
        end
    end

    // --------------------------------------------------------------------------
    // Progress
    // --------------------------------------------------------------------------

    logic       packet_ended;
    logic       load_ended;
    logic       page_finished;
    logic       completion_queued;
    logic [2:0] status;
    logic [3:0] iterations;
    logic       idle_last;
    logic       idle_now;
    logic       release_entry;
    logic [3:0] codeword_ok_mask;

    assign idle_now = !loading && !decoder_busy;

    // Staged and slot state reach the tracker a cycle apart, so the entry waits
    // for two idle cycles in a row before it counts as quiet
    assign quiet         = idle_now && idle_last;
    assign release_entry = allocated && completion_queued && packet_ended && quiet;

    always_ff @(posedge clk) begin
        if (reset) begin
            allocated         <= 1'b0;
            failed            <= 1'b0;
            loading           <= 1'b0;
            packet_ended      <= 1'b0;
            load_ended        <= 1'b0;
            encoding          <= 1'b0;
            page_finished     <= 1'b0;
            completion_queued <= 1'b0;
            codeword_ok_mask  <= '0;
            status            <= STATUS_OK;
            iterations        <= '0;
            idle_last         <= 1'b1;
        end else begin
            idle_last <= idle_now;

            if (allocate) begin
                allocated         <= 1'b1;
                failed            <= allocate_lost;
                loading           <= 1'b0;
                packet_ended      <= 1'b0;
                load_ended        <= 1'b0;
                encoding          <= 1'b0;
                page_finished     <= 1'b0;
                completion_queued <= 1'b0;
                codeword_ok_mask  <= '0;
                status            <= allocate_lost ? STATUS_NO_LLR : STATUS_OK;
                iterations        <= '0;
            end else begin
                if (release_entry) begin
                    allocated <= 1'b0;
                end

                if (packet_end) begin
                    packet_ended <= 1'b1;
                end

                if (load_start) begin
                    loading <= 1'b1;
                end else if (load_end) begin
                    loading    <= 1'b0;
                    load_ended <= !load_abort;
                end

                if (!failed && !encoding && (fail_malformed || fail_lost || fail_uncorrectable || fail_abort)) begin
                    failed     <= 1'b1;
                    status     <= fail_status;
                    iterations <= (fail_status == STATUS_UNCORRECTABLE) ? cap : 4'd0;
                end else if (!failed && codeword_done && codeword_ok) begin
                    codeword_ok_mask[codeword_index] <= 1'b1;
                    if (codeword_iterations > iterations) begin
                        iterations <= codeword_iterations;
                    end
                end

                if (encode_start) begin
                    encoding <= 1'b1;
                end

                if (page_done) begin
                    page_finished <= 1'b1;
                end

                if (completion_grant) begin
                    completion_queued <= 1'b1;
                end
            end
        end
    end

    // --------------------------------------------------------------------------
    // Requests
    // --------------------------------------------------------------------------

    assign encode_request     = allocated && !failed && !encoding && packet_ended && load_ended && &codeword_ok_mask;
    assign completion_request = allocated && (failed || page_finished) && !completion_queued;
    assign completion_data    = {8'd0, iterations, 1'b0, status, tag};

    // --------------------------------------------------------------------------
    // Checks
    // --------------------------------------------------------------------------

    // One completion for each allocation
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(completion_grant && (completion_queued || !completion_request)));
            assert (!(allocate && allocated));
            assert (!(page_done && (!encoding || failed)));
            assert (!(encoding && (fail_malformed || fail_lost || fail_uncorrectable || fail_abort)));
            assert (!(load_start && (loading || load_ended)));
            assert (!(codeword_done && codeword_ok && !failed && codeword_ok_mask[codeword_index]));
            assert (!(codeword_done && !allocated));
            assert (!(load_start && !allocated));
            assert (!(load_end && !allocated));
            assert (!(packet_end && !allocated));
            assert (!(lost && !allocated));
        end
    end

endmodule
