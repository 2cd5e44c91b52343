// ------------------------------------------------------------------------------
// hyalite_rmw.sv
// Flash page merger top level
// ------------------------------------------------------------------------------

module hyalite_rmw (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         clk_fab,
    input  logic         rst_fab_n,
    input  logic         clk_llr,
    input  logic         rst_llr_n,
    input  logic         clk_scan,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic [255:0] fab_in_tdata,
    input  logic         fab_in_tuser,
    input  logic         fab_in_tlast,
    input  logic         fab_in_tvalid,
    output logic         fab_in_tready,

    output logic [31:0]  cpl_tdata,
    output logic         cpl_tvalid,
    input  logic         cpl_tready,

    input  logic [47:0]  llr_tdata,
    input  logic [18:0]  llr_tuser,
    input  logic         llr_tlast,
    input  logic         llr_tvalid,
    output logic         llr_tready,

    output logic [127:0] prg_tdata,
    output logic [17:0]  prg_tuser,
    output logic         prg_tlast,
    output logic         prg_tvalid,
    input  logic         prg_tready
);

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic core_clock;
    logic fab_clock;
    logic llr_clock;

    clock_mux u_clock_core (
        .clk_functional (clk_core),
        .clk_test       (clk_scan),
        .select         (test_mode),
        .clk_out        (core_clock)
    );

    clock_mux u_clock_fab (
        .clk_functional (clk_fab),
        .clk_test       (clk_scan),
        .select         (test_mode),
        .clk_out        (fab_clock)
    );

    clock_mux u_clock_llr (
        .clk_functional (clk_llr),
        .clk_test       (clk_scan),
        .select         (test_mode),
        .clk_out        (llr_clock)
    );

    // ========================================================================
    // Resets
    // ========================================================================

    logic reset_core;
    logic reset_fab;
    logic reset_llr;
    logic core_ready;
    logic fab_ready;
    logic llr_ready;
    logic prg_port_open;
    logic fab_port_open;
    logic llr_port_open;
    logic llr_flush_done;

    // Assertion delays cover the slowest port that the same pin closes,
    // which is llr_tready at four clk_llr cycles including a missed sample.
    reset_control #(
        .PIN_COUNT    (2),
        .PEER_COUNT   (1),
        .ASSERT_DELAY (12),
        .HOLD_CYCLES  (4)
    ) u_reset_core (
        .clk          (core_clock),
        .reset_pins_n ({rst_fab_n, rst_core_n}),
        .peer_ready   (fab_ready),
        .reset        (reset_core),
        .ready        (core_ready),
        .port_open    (prg_port_open)
    );

    reset_control #(
        .PIN_COUNT    (2),
        .PEER_COUNT   (1),
        .ASSERT_DELAY (10),
        .HOLD_CYCLES  (4)
    ) u_reset_fab (
        .clk          (fab_clock),
        .reset_pins_n ({rst_fab_n, rst_core_n}),
        .peer_ready   (core_ready),
        .reset        (reset_fab),
        .ready        (fab_ready),
        .port_open    (fab_port_open)
    );

    reset_control #(
        .PIN_COUNT    (3),
        .PEER_COUNT   (1),
        .ASSERT_DELAY (2),
        .HOLD_CYCLES  (4)
    ) u_reset_llr (
        .clk          (llr_clock),
        .reset_pins_n ({rst_llr_n, rst_fab_n, rst_core_n}),
        .peer_ready   (llr_flush_done),
        .reset        (reset_llr),
        .ready        (llr_ready),
        .port_open    (llr_port_open)
    );

    // ========================================================================
    // Unit signals
    // ========================================================================

    // Ingress and tracker
    logic         header_valid;
    logic         header_ready;
    logic         header_entry;
    logic [15:0]  header_tag;
    logic [63:0]  header_mask;
    logic [3:0]   header_cap;
    logic [1:0]   header_offset;
    logic         packet_end_valid;
    logic         packet_end_entry;
    logic         packet_end_bad;
    logic         owed_valid;
    logic [15:0]  owed_tag;
    logic         owed_retire;

    // Loader and tracker
    logic         page_query_valid;
    logic [15:0]  page_query_tag;
    logic         page_query_probe;
    logic         page_reply_valid;
    logic         page_reply_load;
    logic         page_reply_owed;
    logic         page_reply_entry;
    logic         page_end_valid;
    logic         page_end_entry;
    logic         page_end_abort;
    logic [1:0]   entry_abort;

    // Loader and decoder
    logic [1:0]   stage_valid;
    logic [1:0]   stage_entry;
    logic [3:0]   stage_codeword;
    logic [1:0]   stage_release;
    logic         stage_read;
    logic [7:0]   stage_address;
    logic [255:0] stage_data;

    // Decoder and tracker
    logic [7:0]   entry_cap;
    logic [3:0]   entry_offset;
    logic [1:0]   entry_busy;
    logic [3:0]   region_valid;
    logic [3:0]   region_entry;
    logic         merge_write_valid;
    logic         merge_write_ready;
    logic [7:0]   merge_write_address;
    logic [127:0] merge_write_data;
    logic         codeword_done_valid;
    logic         codeword_done_entry;
    logic [1:0]   codeword_done_index;
    logic         codeword_done_ok;
    logic [3:0]   codeword_done_iterations;

    // Tracker and encoder
    logic         encode_valid;
    logic         encode_ready;
    logic         encode_entry;
    logic [15:0]  encode_tag;
    logic [63:0]  encode_mask;
    logic         merge_read_valid;
    logic         merge_read_ready;
    logic [7:0]   merge_read_address;
    logic [127:0] merge_read_data;
    logic         region_done_valid;
    logic [1:0]   region_done_index;
    logic         page_done_valid;

    // Encoder and ingress
    logic         dirty_read;
    logic         dirty_buffer;
    logic [7:0]   dirty_address;
    logic [127:0] dirty_data;

    // ========================================================================
    // Units
    // ========================================================================

    fab_ingress u_ingress (
        .clk_fab          (fab_clock),
        .reset_fab        (reset_fab),
        .fab_port_open    (fab_port_open),
        .clk_core         (core_clock),
        .reset_core       (reset_core),
        .scan_en          (scan_en),
        .fab_in_tdata     (fab_in_tdata),
        .fab_in_tuser     (fab_in_tuser),
        .fab_in_tlast     (fab_in_tlast),
        .fab_in_tvalid    (fab_in_tvalid),
        .fab_in_tready    (fab_in_tready),
        .header_valid     (header_valid),
        .header_ready     (header_ready),
        .header_entry     (header_entry),
        .header_tag       (header_tag),
        .header_mask      (header_mask),
        .header_cap       (header_cap),
        .header_offset    (header_offset),
        .packet_end_valid (packet_end_valid),
        .packet_end_entry (packet_end_entry),
        .packet_end_bad   (packet_end_bad),
        .owed_valid       (owed_valid),
        .owed_tag         (owed_tag),
        .owed_retire      (owed_retire),
        .dirty_read       (dirty_read),
        .dirty_buffer     (dirty_buffer),
        .dirty_address    (dirty_address),
        .dirty_data       (dirty_data)
    );

    llr_loader u_loader (
        .clk_llr          (llr_clock),
        .reset_llr        (reset_llr),
        .llr_port_open    (llr_port_open),
        .clk_core         (core_clock),
        .reset_core       (reset_core),
        .scan_en          (scan_en),
        .llr_domain_ready (llr_ready),
        .flush_done       (llr_flush_done),
        .llr_tdata        (llr_tdata),
        .llr_tuser        (llr_tuser),
        .llr_tlast        (llr_tlast),
        .llr_tvalid       (llr_tvalid),
        .llr_tready       (llr_tready),
        .page_query_valid (page_query_valid),
        .page_query_tag   (page_query_tag),
        .page_query_probe (page_query_probe),
        .page_reply_valid (page_reply_valid),
        .page_reply_load  (page_reply_load),
        .page_reply_owed  (page_reply_owed),
        .page_reply_entry (page_reply_entry),
        .page_end_valid   (page_end_valid),
        .page_end_entry   (page_end_entry),
        .page_end_abort   (page_end_abort),
        .entry_abort      (entry_abort),
        .stage_valid      (stage_valid),
        .stage_entry      (stage_entry),
        .stage_codeword   (stage_codeword),
        .stage_release    (stage_release),
        .stage_read       (stage_read),
        .stage_address    (stage_address),
        .stage_data       (stage_data)
    );

    ldpc_decoder u_decoder (
        .clk_core                 (core_clock),
        .reset_core               (reset_core),
        .scan_en                  (scan_en),
        .stage_valid              (stage_valid),
        .stage_entry              (stage_entry),
        .stage_codeword           (stage_codeword),
        .stage_release            (stage_release),
        .stage_read               (stage_read),
        .stage_address            (stage_address),
        .stage_data               (stage_data),
        .entry_cap                (entry_cap),
        .entry_offset             (entry_offset),
        .entry_abort              (entry_abort),
        .entry_busy               (entry_busy),
        .region_valid             (region_valid),
        .region_entry             (region_entry),
        .merge_write_valid        (merge_write_valid),
        .merge_write_ready        (merge_write_ready),
        .merge_write_address      (merge_write_address),
        .merge_write_data         (merge_write_data),
        .codeword_done_valid      (codeword_done_valid),
        .codeword_done_entry      (codeword_done_entry),
        .codeword_done_index      (codeword_done_index),
        .codeword_done_ok         (codeword_done_ok),
        .codeword_done_iterations (codeword_done_iterations)
    );

    merge_tracker u_tracker (
        .clk_core                 (core_clock),
        .reset_core               (reset_core),
        .clk_fab                  (fab_clock),
        .reset_fab                (reset_fab),
        .scan_en                  (scan_en),
        .cpl_tdata                (cpl_tdata),
        .cpl_tvalid               (cpl_tvalid),
        .cpl_tready               (cpl_tready),
        .cpl_port_open            (fab_port_open),
        .header_valid             (header_valid),
        .header_ready             (header_ready),
        .header_entry             (header_entry),
        .header_tag               (header_tag),
        .header_mask              (header_mask),
        .header_cap               (header_cap),
        .header_offset            (header_offset),
        .packet_end_valid         (packet_end_valid),
        .packet_end_entry         (packet_end_entry),
        .packet_end_bad           (packet_end_bad),
        .owed_valid               (owed_valid),
        .owed_tag                 (owed_tag),
        .owed_retire              (owed_retire),
        .page_query_valid         (page_query_valid),
        .page_query_tag           (page_query_tag),
        .page_query_probe         (page_query_probe),
        .page_reply_valid         (page_reply_valid),
        .page_reply_load          (page_reply_load),
        .page_reply_owed          (page_reply_owed),
        .page_reply_entry         (page_reply_entry),
        .page_end_valid           (page_end_valid),
        .page_end_entry           (page_end_entry),
        .page_end_abort           (page_end_abort),
        .entry_abort              (entry_abort),
        .stage_valid              (stage_valid),
        .stage_entry              (stage_entry),
        .entry_cap                (entry_cap),
        .entry_offset             (entry_offset),
        .entry_busy               (entry_busy),
        .region_valid             (region_valid),
        .region_entry             (region_entry),
        .merge_write_valid        (merge_write_valid),
        .merge_write_ready        (merge_write_ready),
        .merge_write_address      (merge_write_address),
        .merge_write_data         (merge_write_data),
        .codeword_done_valid      (codeword_done_valid),
        .codeword_done_entry      (codeword_done_entry),
        .codeword_done_index      (codeword_done_index),
        .codeword_done_ok         (codeword_done_ok),
        .codeword_done_iterations (codeword_done_iterations),
        .encode_valid             (encode_valid),
        .encode_ready             (encode_ready),
        .encode_entry             (encode_entry),
        .encode_tag               (encode_tag),
        .encode_mask              (encode_mask),
        .merge_read_valid         (merge_read_valid),
        .merge_read_ready         (merge_read_ready),
        .merge_read_address       (merge_read_address),
        .merge_read_data          (merge_read_data),
        .region_done_valid        (region_done_valid),
        .region_done_index        (region_done_index),
        .page_done_valid          (page_done_valid)
    );

    qc_encoder u_encoder (
        .clk_core           (core_clock),
        .reset_core         (reset_core),
        .scan_en            (scan_en),
        .prg_tdata          (prg_tdata),
        .prg_tuser          (prg_tuser),
        .prg_tlast          (prg_tlast),
        .prg_tvalid         (prg_tvalid),
        .prg_tready         (prg_tready),
        .prg_port_open      (prg_port_open),
        .encode_valid       (encode_valid),
        .encode_ready       (encode_ready),
        .encode_entry       (encode_entry),
        .encode_tag         (encode_tag),
        .encode_mask        (encode_mask),
        .merge_read_valid   (merge_read_valid),
        .merge_read_ready   (merge_read_ready),
        .merge_read_address (merge_read_address),
        .merge_read_data    (merge_read_data),
        .region_done_valid  (region_done_valid),
        .region_done_index  (region_done_index),
        .page_done_valid    (page_done_valid),
        .dirty_read         (dirty_read),
        .dirty_buffer       (dirty_buffer),
        .dirty_address      (dirty_address),
        .dirty_data         (dirty_data)
    );

endmodule
