// ------------------------------------------------------------------------------
// fab_ingress.sv
// Fabric port, request credit and dirty-line buffers
// ------------------------------------------------------------------------------

module fab_ingress (
    input  logic         clk_fab,
    input  logic         reset_fab,
    input  logic         fab_port_open,
    input  logic         clk_core,
    input  logic         reset_core,
    input  logic         scan_en,

    // Fabric stream
    input  logic [255:0] fab_in_tdata,
    input  logic         fab_in_tuser,
    input  logic         fab_in_tlast,
    input  logic         fab_in_tvalid,
    output logic         fab_in_tready,

    // Tracker
    output logic         header_valid,
    input  logic         header_ready,
    input  logic         header_entry,
    output logic [15:0]  header_tag,
    output logic [63:0]  header_mask,
    output logic [3:0]   header_cap,
    output logic [1:0]   header_offset,
    output logic         packet_end_valid,
    output logic         packet_end_entry,
    output logic         packet_end_bad,
    output logic         owed_valid,
    output logic [15:0]  owed_tag,
    input  logic         owed_retire,

    // Encoder
    input  logic         dirty_read,
    input  logic         dirty_buffer,
    input  logic [7:0]   dirty_address,
    output logic [127:0] dirty_data
);

    localparam logic [7:0] TYPE_MERGE  = 8'h01;
    localparam int         OWED_LIMIT  = 8;
    localparam int         ENTRY_WIDTH = 267;

    // ========================================================================
    // Fabric clock domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Request credit and owed tags
    // ------------------------------------------------------------------------

    // Any beat is refused while eight are owed, because a beat with the
    // first-beat flag can arrive at any time and the ready is registered.
    logic       header_accepted;
    logic       retire_seen;
    logic [3:0] owed_count;
    logic [3:0] owed_count_next;

    assign header_accepted = fab_in_tvalid && fab_in_tready && fab_in_tuser
                             && fab_in_tdata[7:0] == TYPE_MERGE;
    assign owed_count_next = owed_count + {3'd0, header_accepted} - {3'd0, retire_seen};

    always_ff @(posedge clk_fab) begin
        if (reset_fab) begin
            owed_count <= '0;
        end else begin
            owed_count <= owed_count_next;
        end
    end

    // Owed tags are posted from the port rather than from the parser. A
    // header held behind a full stream FIFO must still reach the owed list
    // before its LLR page, which may start 20 ns after the port took it.
    logic        owed_write;
    logic        owed_write_ready;
    logic [15:0] owed_write_tag;

    always_ff @(posedge clk_fab) begin
        if (reset_fab) begin
            owed_write <= 1'b0;
        end else begin
            owed_write <= header_accepted;
        end

        if (header_accepted) begin
            owed_write_tag <= fab_in_tdata[31:16];
        end
    end

    // ------------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------------

    logic         beat_valid;
    logic         beat_ready;
    logic [255:0] beat_data;
    logic         beat_first;
    logic         beat_last;

    skid_buffer #(
        .WIDTH (258)
    ) u_input (
        .clk       (clk_fab),
        .reset     (reset_fab),
        .enable    (fab_port_open && owed_count_next < 4'(OWED_LIMIT)),
        .in_valid  (fab_in_tvalid),
        .in_ready  (fab_in_tready),
        .in_data   ({fab_in_tlast, fab_in_tuser, fab_in_tdata}),
        .out_valid (beat_valid),
        .out_ready (beat_ready),
        .out_data  ({beat_last, beat_first, beat_data})
    );

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------

    logic         parsed_valid;
    logic         parsed_ready;
    logic         parsed_header;
    logic         parsed_write;
    logic         parsed_end;
    logic         parsed_bad;
    logic [5:0]   parsed_line;
    logic         parsed_half;
    logic [255:0] parsed_payload;

    fab_parser u_parser (
        .clk           (clk_fab),
        .reset         (reset_fab),
        .beat_valid    (beat_valid),
        .beat_ready    (beat_ready),
        .beat_data     (beat_data),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .entry_valid   (parsed_valid),
        .entry_ready   (parsed_ready),
        .entry_header  (parsed_header),
        .entry_write   (parsed_write),
        .entry_end     (parsed_end),
        .entry_bad     (parsed_bad),
        .entry_line    (parsed_line),
        .entry_half    (parsed_half),
        .entry_payload (parsed_payload)
    );

    // ========================================================================
    // Crossings
    // ========================================================================

    logic                   stream_valid;
    logic                   stream_ready;
    logic [ENTRY_WIDTH-1:0] stream_data;
    logic                   owed_read_valid;
    logic [15:0]            owed_read_tag;
    logic                   retire_write_ready;
    logic                   retire_read_data;

    async_fifo #(
        .WIDTH      (ENTRY_WIDTH),
        .DEPTH_LOG2 (2)
    ) u_stream (
        .write_clk   (clk_fab),
        .write_reset (reset_fab),
        .write_valid (parsed_valid),
        .write_ready (parsed_ready),
        .write_data  ({parsed_header, parsed_write, parsed_end, parsed_bad,
                       parsed_line, parsed_half, parsed_payload}),
        .read_clk    (clk_core),
        .read_reset  (reset_core),
        .read_valid  (stream_valid),
        .read_ready  (stream_ready),
        .read_data   (stream_data)
    );

    // Eight entries never fill, because the credit holds eight or fewer owed
    async_fifo #(
        .WIDTH      (16),
        .DEPTH_LOG2 (3)
    ) u_owed (
        .write_clk   (clk_fab),
        .write_reset (reset_fab),
        .write_valid (owed_write),
        .write_ready (owed_write_ready),
        .write_data  (owed_write_tag),
        .read_clk    (clk_core),
        .read_reset  (reset_core),
        .read_valid  (owed_read_valid),
        .read_ready  (1'b1),
        .read_data   (owed_read_tag)
    );

    async_fifo #(
        .WIDTH      (1),
        .DEPTH_LOG2 (3)
    ) u_retire (
        .write_clk   (clk_core),
        .write_reset (reset_core),
        .write_valid (owed_retire),
        .write_ready (retire_write_ready),
        .write_data  (1'b1),
        .read_clk    (clk_fab),
        .read_reset  (reset_fab),
        .read_valid  (retire_seen),
        .read_ready  (1'b1),
        .read_data   (retire_read_data)
    );

    // ========================================================================
    // Core clock domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Owed tags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            owed_valid <= 1'b0;
        end else begin
            owed_valid <= owed_read_valid;
        end
        owed_tag <= owed_read_tag;
    end

    // ------------------------------------------------------------------------
    // Stream head
    // ------------------------------------------------------------------------

    logic         head_valid;
    logic         head_done;
    logic         head_header;
    logic         head_write;
    logic         head_end;
    logic         head_bad;
    logic [5:0]   head_line;
    logic         head_half;
    logic [255:0] head_payload;

    assign stream_ready = !head_valid || head_done;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            head_valid <= 1'b0;
        end else if (stream_ready) begin
            head_valid <= stream_valid;
        end
    end

    logic head_clock;

    clock_gate u_head_gate (
        .clk         (clk_core),
        .enable      (stream_ready && stream_valid),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
        {head_header, head_write, head_end, head_bad,
         head_line, head_half, head_payload} <= stream_data;
    end

    // ------------------------------------------------------------------------
    // Headers to the tracker
    // ------------------------------------------------------------------------

    // A header waits for its owed tag. The two take separate crossings, and
    // the tracker pairs the k-th header with the k-th owed tag.
    logic [3:0] owed_ahead;
    logic       header_taken;

    assign header_valid  = head_valid && head_header && owed_ahead != '0;
    assign header_tag    = head_payload[15:0];
    assign header_mask   = head_payload[79:16];
    assign header_cap    = head_payload[83:80];
    assign header_offset = head_payload[85:84];
    assign header_taken  = header_valid && header_ready;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            owed_ahead <= '0;
        end else begin
            owed_ahead <= owed_ahead + {3'd0, owed_valid} - {3'd0, header_taken};
        end
    end

    // ------------------------------------------------------------------------
    // Dirty-line writer
    // ------------------------------------------------------------------------

    logic       current_entry;
    logic       second_word;
    logic       writing;
    logic [7:0] write_address;

    assign writing       = head_valid && !head_header && head_write;
    assign write_address = {head_line, head_half, second_word};

    always_comb begin
        if (!head_valid) begin
            head_done = 1'b0;
        end else if (head_header) begin
            head_done = header_taken;
        end else if (head_write) begin
            head_done = second_word;
        end else begin
            head_done = 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            current_entry    <= 1'b0;
            second_word      <= 1'b0;
            packet_end_valid <= 1'b0;
            packet_end_entry <= 1'b0;
            packet_end_bad   <= 1'b0;
        end else begin
            if (header_taken) begin
                current_entry <= header_entry;
            end

            if (writing) begin
                second_word <= !second_word;
            end

            packet_end_valid <= head_done && head_end;
            packet_end_entry <= header_taken ? header_entry : current_entry;
            packet_end_bad   <= head_bad;
        end
    end

    // ------------------------------------------------------------------------
    // Dirty buffers
    // ------------------------------------------------------------------------

    logic [127:0] write_data;
    logic [127:0] read_data0;
    logic [127:0] read_data1;
    logic         read_buffer;

    assign write_data = second_word ? head_payload[255:128] : head_payload[127:0];

    sram_sp_256x128 u_dirty0 (
        .clk        (clk_core),
        .read       (dirty_read && !dirty_buffer),
        .write      (writing && !current_entry),
        .address    (dirty_read && !dirty_buffer ? dirty_address : write_address),
        .write_data (write_data),
        .read_data  (read_data0)
    );

    sram_sp_256x128 u_dirty1 (
        .clk        (clk_core),
        .read       (dirty_read && dirty_buffer),
        .write      (writing && current_entry),
        .address    (dirty_read && dirty_buffer ? dirty_address : write_address),
        .write_data (write_data),
        .read_data  (read_data1)
    );

    always_ff @(posedge clk_core) begin
        read_buffer <= dirty_buffer;
    end

    assign dirty_data = read_buffer ? read_data1 : read_data0;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always @(posedge clk_fab) begin
        if (!reset_fab) begin
            assert (owed_count <= 4'(OWED_LIMIT));
            assert (!owed_write || owed_write_ready);
        end
    end

    always @(posedge clk_core) begin
        if (!reset_core) begin
            assert (!owed_retire || retire_write_ready);
        end
    end

endmodule
