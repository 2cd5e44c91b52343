// ------------------------------------------------------------------------------
// merge_tracker.sv
// Owed list, tracker entries, regions and completions
// ------------------------------------------------------------------------------

module merge_tracker (
    input  logic         clk_core,
    input  logic         reset_core,
    input  logic         clk_fab,
    input  logic         reset_fab,
    input  logic         scan_en,

    // Completion port (clk_fab)
    output logic [31:0]  cpl_tdata,
    output logic         cpl_tvalid,
    input  logic         cpl_tready,
    input  logic         cpl_port_open,

    // Ingress
    input  logic         header_valid,
    output logic         header_ready,
    output logic         header_entry,
    input  logic [15:0]  header_tag,
    input  logic [63:0]  header_mask,
    input  logic [3:0]   header_cap,
    input  logic [1:0]   header_offset,
    input  logic         packet_end_valid,
    input  logic         packet_end_entry,
    input  logic         packet_end_bad,
    input  logic         owed_valid,
    input  logic [15:0]  owed_tag,
    output logic         owed_retire,

    // Loader
    input  logic         page_query_valid,
    input  logic [15:0]  page_query_tag,
    input  logic         page_query_probe,
    output logic         page_reply_valid,
    output logic         page_reply_load,
    output logic         page_reply_owed,
    output logic         page_reply_entry,
    input  logic         page_end_valid,
    input  logic         page_end_entry,
    input  logic         page_end_abort,
    output logic [1:0]   entry_abort,
    input  logic [1:0]   stage_valid,
    input  logic [1:0]   stage_entry,

    // Decoder
    output logic [7:0]   entry_cap,
    output logic [3:0]   entry_offset,
    input  logic [1:0]   entry_busy,
    output logic [3:0]   region_valid,
    output logic [3:0]   region_entry,
    input  logic         merge_write_valid,
    output logic         merge_write_ready,
    input  logic [7:0]   merge_write_address,
    input  logic [127:0] merge_write_data,
    input  logic         codeword_done_valid,
    input  logic         codeword_done_entry,
    input  logic [1:0]   codeword_done_index,
    input  logic         codeword_done_ok,
    input  logic [3:0]   codeword_done_iterations,

    // Encoder
    output logic         encode_valid,
    input  logic         encode_ready,
    output logic         encode_entry,
    output logic [15:0]  encode_tag,
    output logic [63:0]  encode_mask,
    input  logic         merge_read_valid,
    output logic         merge_read_ready,
    input  logic [7:0]   merge_read_address,
    output logic [127:0] merge_read_data,
    input  logic         region_done_valid,
    input  logic [1:0]   region_done_index,
    input  logic         page_done_valid
);

    // --------------------------------------------------------------------------
    // Owed list
    // --------------------------------------------------------------------------

    logic header_take;
    logic header_available;
    logic header_lost;
    logic lost_valid;
    logic lost_entry;
    logic load_valid;
    logic load_entry;

    tracker_owed_list u_owed (
        .clk              (clk_core),
        .reset            (reset_core),
        .scan_en          (scan_en),
        .owed_valid       (owed_valid),
        .owed_tag         (owed_tag),
        .owed_retire      (owed_retire),
        .header_take      (header_take),
        .header_entry     (header_entry),
        .header_available (header_available),
        .header_lost      (header_lost),
        .packet_end_valid (packet_end_valid),
        .packet_end_entry (packet_end_entry),
        .packet_end_bad   (packet_end_bad),
        .page_query_valid (page_query_valid),
        .page_query_tag   (page_query_tag),
        .page_query_probe (page_query_probe),
        .page_reply_valid (page_reply_valid),
        .page_reply_load  (page_reply_load),
        .page_reply_owed  (page_reply_owed),
        .page_reply_entry (page_reply_entry),
        .load_valid       (load_valid),
        .load_entry       (load_entry),
        .lost_valid       (lost_valid),
        .lost_entry       (lost_entry)
    );

    // --------------------------------------------------------------------------
    // Entries
    // --------------------------------------------------------------------------

    logic [1:0]       allocated;
    logic [1:0]       failed;
    logic [1:0]       loading;
    logic [1:0]       quiet;
    logic [1:0]       encode_request;
    logic [1:0]       completion_request;
    logic [1:0]       completion_grant;
    logic [1:0][31:0] completion_data;
    logic [15:0]      tag [2];
    logic [63:0]      mask [2];
    logic [1:0]       staged;
    logic             oldest;
    logic             encoding_entry;
    logic             encoder_busy;
    logic             encode_start;

    assign header_entry = allocated[0];
    assign header_ready = !(&allocated) && header_available;
    assign header_take  = header_valid && header_ready;

    for (genvar e = 0; e < 2; e++) begin : g_entry
        assign staged[e] = (stage_valid[0] && stage_entry[0] == 1'(e)) || (stage_valid[1] && stage_entry[1] == 1'(e));

        tracker_entry u_entry (
            .clk                 (clk_core),
            .reset               (reset_core),
            .scan_en             (scan_en),
            .allocate            (header_take && header_entry == 1'(e)),
            .allocate_lost       (header_lost),
            .header_tag          (header_tag),
            .header_mask         (header_mask),
            .header_cap          (header_cap),
            .header_offset       (header_offset),
            .packet_end          (packet_end_valid && packet_end_entry == 1'(e)),
            .packet_end_bad      (packet_end_bad),
            .load_start          (load_valid && load_entry == 1'(e)),
            .load_end            (page_end_valid && page_end_entry == 1'(e)),
            .load_abort          (page_end_abort),
            .lost                (lost_valid && lost_entry == 1'(e)),
            .codeword_done       (codeword_done_valid && codeword_done_entry == 1'(e)),
            .codeword_index      (codeword_done_index),
            .codeword_ok         (codeword_done_ok),
            .codeword_iterations (codeword_done_iterations),
            .encode_start        (encode_start && encode_entry == 1'(e)),
            .page_done           (page_done_valid && encoding_entry == 1'(e)),
            .completion_grant    (completion_grant[e]),
            .decoder_busy        (entry_busy[e] || staged[e]),
            .allocated           (allocated[e]),
            .failed              (failed[e]),
            .loading             (loading[e]),
            .quiet               (quiet[e]),
            .encode_request      (encode_request[e]),
            .completion_request  (completion_request[e]),
            .completion_data     (completion_data[e]),
            .tag                 (tag[e]),
            .mask                (mask[e]),
            .cap                 (entry_cap[4 * e +: 4]),
            .offset              (entry_offset[2 * e +: 2])
        );
    end

    assign entry_abort = allocated & failed;

    // Age of the entries: the older one keeps its place until it is freed
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            oldest <= 1'b0;
        end else if (header_take) begin
            if (!allocated[!header_entry]) begin
                oldest <= header_entry;
            end
        end else if (allocated == 2'b01) begin
            oldest <= 1'b0;
        end else if (allocated == 2'b10) begin
            oldest <= 1'b1;
        end
    end

    // --------------------------------------------------------------------------
    // Regions
    // --------------------------------------------------------------------------

    logic [3:0] region_held;

    tracker_regions u_regions (
        .clk               (clk_core),
        .reset             (reset_core),
        .entry_allocated   (allocated),
        .entry_failed      (failed),
        .entry_quiet       (quiet),
        .oldest            (oldest),
        .allocate          (header_take),
        .allocate_entry    (header_entry),
        .region_done_valid (region_done_valid),
        .region_done_index (region_done_index),
        .region_valid      (region_valid),
        .region_entry      (region_entry),
        .region_held       (region_held)
    );

    // --------------------------------------------------------------------------
    // Encoder hand-off
    // --------------------------------------------------------------------------

    assign encode_entry = encode_request[oldest] ? oldest : !oldest;
    assign encode_valid = !encoder_busy && |encode_request;
    assign encode_tag   = tag[encode_entry];
    assign encode_mask  = mask[encode_entry];
    assign encode_start = encode_valid && encode_ready;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            encoder_busy   <= 1'b0;
            encoding_entry <= 1'b0;
        end else if (encode_start) begin
            encoder_busy   <= 1'b1;
            encoding_entry <= encode_entry;
        end else if (page_done_valid) begin
            encoder_busy <= 1'b0;
        end
    end

    // --------------------------------------------------------------------------
    // Merged-page macro
    // --------------------------------------------------------------------------

    // Unload writes take the port first and encoder reads wait for a free cycle
    assign merge_write_ready = 1'b1;
    assign merge_read_ready  = !merge_write_valid;

    sram_sp_256x128 u_merged (
        .clk        (clk_core),
        .read       (merge_read_valid && !merge_write_valid),
        .write      (merge_write_valid),
        .address    (merge_write_valid ? merge_write_address : merge_read_address),
        .write_data (merge_write_data),
        .read_data  (merge_read_data)
    );

    // --------------------------------------------------------------------------
    // Completions
    // --------------------------------------------------------------------------

    tracker_completion u_completion (
        .clk_core      (clk_core),
        .reset_core    (reset_core),
        .clk_fab       (clk_fab),
        .reset_fab     (reset_fab),
        .request       (completion_request),
        .request_data  (completion_data),
        .grant         (completion_grant),
        .cpl_tdata     (cpl_tdata),
        .cpl_tvalid    (cpl_tvalid),
        .cpl_tready    (cpl_tready),
        .cpl_port_open (cpl_port_open)
    );

    // --------------------------------------------------------------------------
    // Checks
    // --------------------------------------------------------------------------

    logic [1:0] write_region;
    logic [1:0] read_region;

    assign write_region = merge_write_address[7:6];
    assign read_region  = merge_read_address[7:6];

    always_ff @(posedge clk_core) begin
        if (!reset_core) begin
            // Unload writes land in a released region, or in one held back from
            // a failed entry whose slot is stopping
            assert (!(merge_write_valid && !region_valid[write_region] && !region_held[write_region]));

            // A converged codeword was unloaded into a region of its own entry
            assert (!(codeword_done_valid && codeword_done_ok && !failed[codeword_done_entry]
                      && !(region_valid[codeword_done_index] && region_entry[codeword_done_index] == codeword_done_entry)));

            // Encoder reads and region ends stay inside regions of the page being encoded
            assert (!(merge_read_valid && !(encoder_busy && region_valid[read_region] && region_entry[read_region] == encoding_entry)));
            assert (!(region_done_valid && !(encoder_busy && region_valid[region_done_index] && region_entry[region_done_index] == encoding_entry)));

            // A page reaches the encoder with its four regions
            assert (!(encode_start && region_valid != 4'b1111));
            assert (!(encode_start && region_entry != {4{encode_entry}}));

            // The loader and the decoder only touch allocated entries
            assert (!(|((entry_busy | staged | loading) & ~allocated)));
            assert (!(page_done_valid && !encoder_busy));
        end
    end

endmodule
