// ------------------------------------------------------------------------------
// tracker_owed_list.sv
// Owed requests in arrival order and page matching
// ------------------------------------------------------------------------------

module tracker_owed_list (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Owed tags from the fabric side
    input  logic        owed_valid,
    input  logic [15:0] owed_tag,
    output logic        owed_retire,

    // Headers taken by the tracker
    input  logic        header_take,
    input  logic        header_entry,
    output logic        header_available,
    output logic        header_lost,

    // Packet ends
    input  logic        packet_end_valid,
    input  logic        packet_end_entry,
    input  logic        packet_end_bad,

    // Page queries from the loader
    input  logic        page_query_valid,
    input  logic [15:0] page_query_tag,
    input  logic        page_query_probe,
    output logic        page_reply_valid,
    output logic        page_reply_load,
    output logic        page_reply_owed,
    output logic        page_reply_entry,

    // Page given to an entry, in the cycle of the decision
    output logic        load_valid,
    output logic        load_entry,

    // Owed request in an entry judged lost
    output logic        lost_valid,
    output logic        lost_entry
);

    localparam logic [1:0] ITEM_WAITING   = 2'd0;
    localparam logic [1:0] ITEM_ENTRY     = 2'd1;
    localparam logic [1:0] ITEM_MALFORMED = 2'd2;

    typedef enum logic [1:0] {
        QUERY_IDLE,
        QUERY_COMPARE,
        QUERY_DECIDE,
        QUERY_REPLY
    } query_state_t;

    // --------------------------------------------------------------------------
    // Sequence counters
    // --------------------------------------------------------------------------

    // Counters run modulo 256. The list holds arrivals from head_count to
    // arrival_count, and header_count trails or leads head_count by the headers
    // still in the stream FIFO.
    logic [7:0] arrival_count;
    logic [7:0] head_count;
    logic [7:0] header_count;
    logic [7:0] header_behind;
    logic [2:0] head_slot;

    assign head_slot        = head_count[2:0];
    assign header_available = header_count != arrival_count;
    assign header_behind    = head_count - header_count;
    logic       lost_now;

    // A header taken while its own request is judged lost counts as lost
    assign header_lost = (header_behind != 8'd0 && !header_behind[7]) || (lost_now && header_behind == 8'd0);

    // --------------------------------------------------------------------------
    // Items
    // --------------------------------------------------------------------------

    logic [15:0] item_tag   [8];
    logic [1:0]  item_state [8];
    logic        item_entry [8];
    logic [7:0]  item_valid;
    logic [1:0]  entry_pending;
    logic [2:0]  entry_slot [2];
    logic        retire;
    logic        tag_clock;

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (owed_valid),
        .test_enable (scan_en),
        .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
        if (owed_valid) begin
            item_tag[arrival_count[2:0]] <= owed_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            arrival_count <= '0;
            head_count    <= '0;
            header_count  <= '0;
            item_valid    <= '0;
            entry_pending <= '0;
        end else begin
            if (owed_valid) begin
                arrival_count                   <= arrival_count + 1'b1;
                item_valid[arrival_count[2:0]]  <= 1'b1;
                item_state[arrival_count[2:0]]  <= ITEM_WAITING;
                item_entry[arrival_count[2:0]]  <= 1'b0;
            end

            if (header_take) begin
                header_count <= header_count + 1'b1;
                if (!header_lost) begin
                    item_state[header_count[2:0]] <= ITEM_ENTRY;
                    item_entry[header_count[2:0]] <= header_entry;
                    entry_pending[header_entry]   <= 1'b1;
                    entry_slot[header_entry]      <= header_count[2:0];
                end
            end

            if (packet_end_valid && packet_end_bad && entry_pending[packet_end_entry]) begin
                item_state[entry_slot[packet_end_entry]] <= ITEM_MALFORMED;
                entry_pending[packet_end_entry]          <= 1'b0;
            end

            if (retire) begin
                head_count            <= head_count + 1'b1;
                item_valid[head_slot] <= 1'b0;
                if (item_state[head_slot] == ITEM_ENTRY) begin
                    entry_pending[item_entry[head_slot]] <= 1'b0;
                end
            end
        end
    end

    // --------------------------------------------------------------------------
    // Page matching
    // --------------------------------------------------------------------------

    query_state_t query_state;
    logic [15:0]  query_tag;
    logic [7:0]   match;
    logic         any_match;
    logic         head_match;
    logic [1:0]   head_state;

    assign any_match  = |(match & item_valid);
    assign head_match = match[head_slot];
    assign head_state = item_state[head_slot];

    // Steps of a query, one decision a cycle:
    // no owed request has the tag: drain
    // the oldest has another tag: it is lost, compare again
    // the oldest has the tag and is malformed: drain and retire
    // the oldest has the tag and is in an entry: load and retire
    // the oldest has the tag and is still queued: wait
    // A probe comes from a request that already holds its load and waits for
    // its page again. It only asks whether a younger request owes the tag,
    // and changes nothing in the list.
    logic decide_drain;
    logic decide_owed;
    logic decide_lost;
    logic decide_malformed;
    logic decide_load;

    always_comb begin
        decide_drain     = 1'b0;
        decide_owed      = 1'b0;
        decide_lost      = 1'b0;
        decide_malformed = 1'b0;
        decide_load      = 1'b0;
        if (query_state == QUERY_DECIDE) begin
            if (!any_match) begin
                decide_drain = 1'b1;
            end else if (page_query_probe) begin
                decide_owed = 1'b1;
            end else if (!head_match) begin
                decide_lost = 1'b1;
            end else if (head_state == ITEM_MALFORMED) begin
                decide_malformed = 1'b1;
            end else if (head_state == ITEM_ENTRY) begin
                decide_load = 1'b1;
            end
        end
    end

    assign retire   = decide_lost || decide_malformed || decide_load;
    assign lost_now = decide_lost;

    // The entry counts as loading from the decision on, a cycle before the
    // reply reaches the loader, so that it cannot be freed in between
    assign load_valid = decide_load;
    assign load_entry = item_entry[head_slot];

    always_ff @(posedge clk) begin
        if (reset) begin
            query_state <= QUERY_IDLE;
        end else begin
            case (query_state)
                QUERY_IDLE: begin
                    if (page_query_valid) begin
                        query_state <= QUERY_COMPARE;
                    end
                end
                QUERY_COMPARE: begin
                    query_state <= QUERY_DECIDE;
                end
                QUERY_DECIDE: begin
                    if (decide_drain || decide_owed || decide_malformed || decide_load) begin
                        query_state <= QUERY_REPLY;
                    end else begin
                        query_state <= QUERY_COMPARE;
                    end
                end
                default: begin
                    query_state <= QUERY_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (query_state == QUERY_IDLE) begin
            query_tag <= page_query_tag;
        end
        for (int slot = 0; slot < 8; slot++) begin
            match[slot] <= item_valid[slot] && item_tag[slot] == query_tag;
        end
    end

    // --------------------------------------------------------------------------
    // Replies and events
    // --------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            page_reply_valid <= 1'b0;
            page_reply_load  <= 1'b0;
            page_reply_owed  <= 1'b0;
            page_reply_entry <= 1'b0;
            owed_retire      <= 1'b0;
            lost_valid       <= 1'b0;
            lost_entry       <= 1'b0;
        end else begin
            page_reply_valid <= decide_drain || decide_owed || decide_malformed || decide_load;
            page_reply_load  <= decide_load;
            page_reply_owed  <= decide_owed;
            page_reply_entry <= item_entry[head_slot];
            owed_retire      <= retire;
            lost_valid       <= decide_lost && head_state == ITEM_ENTRY;
            lost_entry       <= item_entry[head_slot];
        end
    end

    // --------------------------------------------------------------------------
    // Checks
    // --------------------------------------------------------------------------

    logic [7:0] occupancy;

    assign occupancy = arrival_count - head_count;

    always_ff @(posedge clk) begin
        if (!reset) begin
            // Eight owed at most, so an arrival never lands on a live item
            assert (!(owed_valid && occupancy >= 8'd8));
            assert (!(header_take && !header_available));
            assert (!(retire && !item_valid[head_slot]));
            assert (!(query_state == QUERY_DECIDE && !page_query_valid));
            // Headers never run more than the stream FIFO ahead of or behind the list
            assert (!(header_behind[7] && header_behind < 8'hF8));
        end
    end

endmodule
