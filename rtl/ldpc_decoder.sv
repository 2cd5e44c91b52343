// ------------------------------------------------------------------------------
// ldpc_decoder.sv
// Two-slot layered min-sum decoder with 64 lanes
// ------------------------------------------------------------------------------

module ldpc_decoder (
    input  logic         clk_core,
    input  logic         reset_core,
    input  logic         scan_en,

    input  logic [1:0]   stage_valid,
    input  logic [1:0]   stage_entry,
    input  logic [3:0]   stage_codeword,
    output logic [1:0]   stage_release,
    output logic         stage_read,
    output logic [7:0]   stage_address,
    input  logic [255:0] stage_data,

    input  logic [7:0]   entry_cap,
    input  logic [3:0]   entry_offset,
    input  logic [1:0]   entry_abort,
    output logic [1:0]   entry_busy,
    input  logic [3:0]   region_valid,
    input  logic [3:0]   region_entry,
    output logic         merge_write_valid,
    input  logic         merge_write_ready,
    output logic [7:0]   merge_write_address,
    output logic [127:0] merge_write_data,
    output logic         codeword_done_valid,
    output logic         codeword_done_entry,
    output logic [1:0]   codeword_done_index,
    output logic         codeword_done_ok,
    output logic [3:0]   codeword_done_iterations
);

    localparam int LANES        = 64;
    localparam int WINDOW       = 72;
    localparam int FRAME        = 2 * WINDOW;
    localparam int DEGREE       = 68;
    localparam int RECORD_WORDS = 17;
    localparam int Q_DELAY      = 69;
    localparam int PREFETCH_AT  = 26;

    // Q of a position is written 5 cycles after its APP read and read back 74
    // cycles after it (Q_DELAY apart). The minima of the next layer are fetched
    // from phase 2 position PREFETCH_AT on, clear of the commit of this layer's
    // minima at positions 0 to 16, which may use the same macro.

    logic clk;
    logic reset;

    assign clk   = clk_core;
    assign reset = reset_core;

    // ------------------------------------------------------------------------------
    // Check macro layout
    // ------------------------------------------------------------------------------

    // Signs of layer l are in macro l mod 3 at (l / 3) * 68 + p. Minima sit above
    // the signs, in a macro that never holds the signs of the same or next layer.

    function automatic logic [1:0] sign_macro(input logic [2:0] layer);
        return 2'(layer % 3'd3);
    endfunction

    function automatic logic [7:0] sign_address(input logic [2:0] layer, input logic [6:0] position);
        return 8'(layer / 3'd3) * 8'd68 + 8'(position);
    endfunction

    function automatic logic [1:0] minima_macro(input logic [2:0] layer);
        case (layer)
            3'd0, 3'd1, 3'd4, 3'd7: return 2'd2;
            3'd2, 3'd5:             return 2'd0;
            default:                return 2'd1;
        endcase
    endfunction

    function automatic logic [7:0] minima_base(input logic [2:0] layer);
        case (layer)
            3'd0:    return 8'd136;
            3'd1:    return 8'd153;
            3'd2:    return 8'd204;
            3'd3:    return 8'd204;
            3'd4:    return 8'd170;
            3'd5:    return 8'd221;
            3'd6:    return 8'd221;
            default: return 8'd187;
        endcase
    endfunction

    // ------------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------------

    // Slot A issues tokens for positions 0 to 67 at frame 0 to 67 and slot B at
    // frame 72 to 139. A token reads its column three cycles after it is issued.

    logic [7:0] frame;
    logic [6:0] q_time;
    logic       frame_half;
    logic [6:0] frame_position;
    logic [1:0] window_start;

    always_ff @(posedge clk) begin
        if (reset) begin
            frame  <= 8'd0;
            q_time <= 7'd0;
        end else begin
            frame  <= (frame == 8'(FRAME - 1)) ? 8'd0 : frame + 8'd1;
            q_time <= q_time + 7'd1;
        end
    end

    assign frame_half      = frame >= 8'(WINDOW);
    assign frame_position  = frame_half ? 7'(frame - 8'(WINDOW)) : 7'(frame);
    assign window_start[0] = frame == 8'(FRAME - 1);
    assign window_start[1] = frame == 8'(WINDOW - 1);

    // ------------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------------

    logic       load_start;
    logic       load_entry;
    logic [1:0] load_index;
    logic       load_slot;
    logic       load_done;
    logic       unload_start;
    logic       unload_start_slot;
    logic       unload_slot;
    logic       unload_free;
    logic       decision;
    logic       decision_slot;
    logic       converged;
    logic [1:0] report_grant;

    logic [1:0] slot_idle;
    logic [1:0] slot_decoding;
    logic [1:0] slot_waiting;
    logic [1:0] report_request;
    logic [1:0] syndrome_clear;
    logic [1:0] slot_entry;
    logic [1:0] slot_index [2];
    logic [1:0] slot_offset [2];
    logic [2:0] slot_layer [2];
    logic [3:0] slot_iteration [2];
    logic       load_slot_next;

    // The load engine picks slot A when both are idle.
    assign load_slot_next = !slot_idle[0];

    for (genvar s = 0; s < 2; s++) begin : g_slot
        ldpc_slot_control u_control (
            .clk            (clk),
            .reset          (reset),
            .load_start     (load_start && load_slot_next == 1'(s)),
            .load_entry     (load_entry),
            .load_index     (load_index),
            .load_cap       (entry_cap[4*load_entry +: 4]),
            .load_offset    (entry_offset[2*load_entry +: 2]),
            .load_done      (load_done && load_slot == 1'(s)),
            .window_start   (window_start[s]),
            .decision       (decision && decision_slot == 1'(s)),
            .converged      (converged),
            .unload_start   (unload_start && unload_start_slot == 1'(s)),
            .unload_free    (unload_free && unload_slot == 1'(s)),
            .report_grant   (report_grant[s]),
            .entry_abort    (entry_abort),
            .idle           (slot_idle[s]),
            .decoding       (slot_decoding[s]),
            .waiting        (slot_waiting[s]),
            .report_request (report_request[s]),
            .syndrome_clear (syndrome_clear[s]),
            .entry          (slot_entry[s]),
            .index          (slot_index[s]),
            .offset         (slot_offset[s]),
            .layer          (slot_layer[s]),
            .iteration      (slot_iteration[s])
        );
    end

    // ------------------------------------------------------------------------------
    // Load and unload
    // ------------------------------------------------------------------------------

    logic         load_write;
    logic [7:0]   load_column;
    logic [383:0] load_data;
    logic         unload_read;
    logic [7:0]   unload_column;
    logic [63:0]  unload_signs;
    logic         unload_holding;
    logic         unload_report;
    logic         unload_grant;
    logic         unload_entry;
    logic [1:0]   unload_index;
    logic [3:0]   unload_iterations;

    ldpc_load u_load (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .stage_valid    (stage_valid),
        .stage_entry    (stage_entry),
        .stage_codeword (stage_codeword),
        .stage_release  (stage_release),
        .stage_read     (stage_read),
        .stage_address  (stage_address),
        .stage_data     (stage_data),
        .entry_abort    (entry_abort),
        .slot_idle      (slot_idle),
        .load_start     (load_start),
        .load_entry     (load_entry),
        .load_index     (load_index),
        .load_slot      (load_slot),
        .load_done      (load_done),
        .app_write      (load_write),
        .app_column     (load_column),
        .app_data       (load_data)
    );

    ldpc_unload u_unload (
        .clk                 (clk),
        .reset               (reset),
        .slot_waiting        (slot_waiting),
        .slot_entry          (slot_entry),
        .slot_index          ({slot_index[1], slot_index[0]}),
        .slot_iteration      ({slot_iteration[1], slot_iteration[0]}),
        .entry_abort         (entry_abort),
        .region_valid        (region_valid),
        .region_entry        (region_entry),
        .unload_start        (unload_start),
        .unload_start_slot   (unload_start_slot),
        .unload_slot         (unload_slot),
        .unload_free         (unload_free),
        .app_read            (unload_read),
        .app_column          (unload_column),
        .app_signs           (unload_signs),
        .merge_write_valid   (merge_write_valid),
        .merge_write_ready   (merge_write_ready),
        .merge_write_address (merge_write_address),
        .merge_write_data    (merge_write_data),
        .holding             (unload_holding),
        .report_request      (unload_report),
        .report_grant        (unload_grant),
        .report_entry        (unload_entry),
        .report_index        (unload_index),
        .report_iterations   (unload_iterations)
    );

    // ------------------------------------------------------------------------------
    // Tokens
    // ------------------------------------------------------------------------------

    typedef struct packed {
        logic       valid;
        logic       slot;
        logic [2:0] layer;
        logic [6:0] position;
        logic       first_iteration;
        logic [1:0] offset;
    } token_t;

    // phase1[k] is a phase 1 token k - 2 cycles after its APP read, phase2[k] a
    // phase 2 token k - 1 cycles after its Q read.
    token_t phase1 [9];
    token_t phase2 [5];
    token_t issued;

    always_comb begin
        issued.valid           = frame_position < 7'(DEGREE) && slot_decoding[frame_half];
        issued.slot            = frame_half;
        issued.layer           = slot_layer[frame_half];
        issued.position        = frame_position;
        issued.first_iteration = slot_iteration[frame_half] == 4'd0;
        issued.offset          = slot_offset[frame_half];
    end

    // A slot that stops (converged, failed or aborted) drops its tokens before the
    // APP read and again before the Q write, which covers the reads already issued
    // in a window that was started before the decision.

    always_ff @(posedge clk) begin
        phase1[0] <= issued;
        for (int k = 1; k < 9; k++) begin
            phase1[k] <= phase1[k-1];
        end
        phase1[2].valid <= phase1[1].valid && slot_decoding[phase1[1].slot];
        phase1[7].valid <= phase1[6].valid && slot_decoding[phase1[6].slot];

        if (reset) begin
            for (int k = 0; k < 9; k++) begin
                phase1[k].valid <= 1'b0;
            end
        end
    end

    // Phase 2 of a window follows the last minima update of its phase 1.
    logic layer_complete;

    assign layer_complete = phase1[7].valid && phase1[7].position == 7'(DEGREE - 1);

    always_ff @(posedge clk) begin
        if (layer_complete) begin
            phase2[0]          <= phase1[7];
            phase2[0].position <= 7'd0;
        end else begin
            phase2[0].position <= phase2[0].position + 7'd1;
            if (phase2[0].position == 7'(DEGREE - 1)) begin
                phase2[0].valid <= 1'b0;
            end
        end
        for (int k = 1; k < 5; k++) begin
            phase2[k] <= phase2[k-1];
        end

        if (reset) begin
            for (int k = 0; k < 5; k++) begin
                phase2[k].valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------------------

    logic         app_read [2];
    logic         app_write [2];
    logic [7:0]   app_address [2];
    logic [383:0] app_write_data [2];
    logic [383:0] app_read_data [2];

    logic         check_read [2][3];
    logic         check_write [2][3];
    logic [7:0]   check_address [2][3];
    logic [63:0]  check_write_data [2][3];
    logic [63:0]  check_read_data [2][3];

    logic         q_read_enable;
    logic [6:0]   q_read_address;
    logic         q_write_enable;
    logic [6:0]   q_write_address;
    logic [383:0] q_write_data;
    logic [383:0] q_read_data;

    // ------------------------------------------------------------------------------
    // Phase 1: column and rotation
    // ------------------------------------------------------------------------------

    logic [7:0] read_column_next;
    logic [5:0] rotation_first;
    logic [5:0] rotation_later;
    logic [7:0] read_column;
    logic [5:0] rotation [4];

    ldpc_layer_table u_read_table (
        .layer          (phase1[0].layer),
        .position       (phase1[0].position),
        .column         (read_column_next),
        .rotation_first (rotation_first),
        .rotation_later (rotation_later)
    );

    always_ff @(posedge clk) begin
        read_column <= read_column_next;
        rotation[0] <= phase1[0].first_iteration ? rotation_first : rotation_later;
        rotation[1] <= rotation[0];
        rotation[2] <= rotation[1];
        rotation[3] <= rotation[2];
    end

    // ------------------------------------------------------------------------------
    // Phase 1: APP and sign words
    // ------------------------------------------------------------------------------

    logic [383:0] app_word;
    logic [63:0]  sign_word;
    logic [383:0] rotated_word;

    always_ff @(posedge clk) begin
        app_word  <= app_read_data[phase1[3].slot];
        sign_word <= check_read_data[phase1[4].slot][sign_macro(phase1[4].layer)];
    end

    ldpc_shifter #(
        .LANES (LANES),
        .WIDTH (6)
    ) u_shifter (
        .clk      (clk),
        .data_in  (app_word),
        .rotation (rotation[3]),
        .data_out (rotated_word)
    );

    // ------------------------------------------------------------------------------
    // Minima banks
    // ------------------------------------------------------------------------------

    logic                          running_clk;
    logic                          record_clk;
    logic [RECORD_WORDS-1:0]       prefetch_load;
    logic [63:0]                   prefetch_data;
    logic                          old_copy;
    logic [LANES*RECORD_WORDS-1:0] old_records;

    clock_gate u_gate_running (
        .clk         (clk),
        .enable      (phase1[7].valid),
        .test_enable (scan_en),
        .gated_clk   (running_clk)
    );

    clock_gate u_gate_record (
        .clk         (clk),
        .enable      (phase1[8].valid && phase1[8].position == 7'(DEGREE - 1)),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    // The next layer's minima are read during phase 2 and copied in just before
    // the slot's next window uses them, after the other slot's window is done.
    assign old_copy = phase1[4].valid && phase1[4].position == 7'd0 && !phase1[4].first_iteration;

    ldpc_minima_store #(
        .LANES (LANES),
        .WORDS (RECORD_WORDS)
    ) u_minima (
        .clk           (clk),
        .scan_en       (scan_en),
        .prefetch_load (prefetch_load),
        .prefetch_data (prefetch_data),
        .copy          (old_copy),
        .old_records   (old_records)
    );

    // ------------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------------

    logic [383:0] lane_app_new;
    logic [63:0]  lane_new_sign;
    logic [16:0]  lane_record [LANES];

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        ldpc_lane u_lane (
            .clk             (clk),
            .clk_running     (running_clk),
            .clk_record      (record_clk),
            .app_value       (rotated_word[6*i +: 6]),
            .old_sign        (sign_word[i]),
            .old_record      (old_records[RECORD_WORDS*i +: RECORD_WORDS]),
            .old_position    (phase1[5].position),
            .old_offset      (phase1[5].offset),
            .first_iteration (phase1[5].first_iteration),
            .update_first    (phase1[7].position == 7'd0),
            .update_position (phase1[7].position),
            .q_value         (q_write_data[6*i +: 6]),
            .new_position    (phase2[1].position),
            .new_offset      (phase2[1].offset),
            .q_read          (q_read_data[6*i +: 6]),
            .app_new         (lane_app_new[6*i +: 6]),
            .new_sign        (lane_new_sign[i]),
            .record          (lane_record[i])
        );
    end

    // ------------------------------------------------------------------------------
    // Q buffer
    // ------------------------------------------------------------------------------

    // The buffer is addressed by time, so a Q word is read back exactly Q_DELAY
    // cycles after it was written and both slots share it without pointers.

    always_ff @(posedge clk) begin
        if (reset) begin
            q_write_enable <= 1'b0;
            q_read_enable  <= 1'b0;
        end else begin
            q_write_enable <= phase1[6].valid && slot_decoding[phase1[6].slot];
            q_read_enable  <= phase2[0].valid;
        end
    end

    always_ff @(posedge clk) begin
        q_write_address <= q_time;
        q_read_address  <= q_time - 7'(Q_DELAY);
    end

    // ------------------------------------------------------------------------------
    // Phase 2: columns, commit and prefetch
    // ------------------------------------------------------------------------------

    logic [7:0]              write_column_next;
    logic [7:0]              write_column [2];
    logic [RECORD_WORDS-1:0] commit_select;
    logic [63:0]             commit_word;
    logic                    prefetch_read;
    logic                    prefetch_take;

    ldpc_layer_table u_write_table (
        .layer          (phase2[0].layer),
        .position       (phase2[0].position),
        .column         (write_column_next),
        .rotation_first (),
        .rotation_later ()
    );

    always_ff @(posedge clk) begin
        write_column[0] <= write_column_next;
        write_column[1] <= write_column[0];
    end

    // Minima word w of a layer is bit w of every lane's record.
    always_ff @(posedge clk) begin
        commit_select <= '0;
        if (phase2[0].position < 7'(RECORD_WORDS)) begin
            commit_select[phase2[0].position[4:0]] <= 1'b1;
        end
    end

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            commit_word[i] = |(lane_record[i] & commit_select);
        end
    end

    // The next layer's minima are needed unless that layer is still in the first
    // iteration. Reads go out at age 0 and the data is taken at age 2.
    function automatic logic prefetch_slot(input token_t token);
        return token.valid
            && (!token.first_iteration || token.layer == 3'd7)
            && token.position >= 7'(PREFETCH_AT)
            && token.position < 7'(PREFETCH_AT + RECORD_WORDS);
    endfunction

    assign prefetch_read = prefetch_slot(phase2[1]);
    assign prefetch_take = prefetch_slot(phase2[3]);

    always_comb begin
        prefetch_load = '0;
        if (prefetch_take) begin
            prefetch_load[5'(phase2[3].position - 7'(PREFETCH_AT))] = 1'b1;
        end
        prefetch_data = check_read_data[phase2[3].slot][minima_macro(phase2[3].layer + 3'd1)];
    end

    // ------------------------------------------------------------------------------
    // Syndrome and decision
    // ------------------------------------------------------------------------------

    logic [11:0] column_layers;
    logic [17:0] column_shifts;
    logic [11:0] fold_layers;
    logic [17:0] fold_shifts;
    logic [63:0] decisions;
    logic [1:0]  syndrome_nonzero;

    ldpc_column_table u_column_table (
        .column          (write_column[1]),
        .layers          (column_layers),
        .relative_shifts (column_shifts),
        .last_shift      ()
    );

    always_ff @(posedge clk) begin
        fold_layers <= column_layers;
        fold_shifts <= column_shifts;
    end

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            decisions[i] = app_write_data[phase2[3].slot][6*i + 5];
        end
    end

    ldpc_syndrome u_syndrome (
        .clk             (clk),
        .scan_en         (scan_en),
        .fold            (phase2[3].valid && fold_layers[11:9] == phase2[3].layer),
        .fold_slot       (phase2[3].slot),
        .decisions       (decisions),
        .last_layer      (fold_layers[11:9]),
        .other_layers    (fold_layers[8:0]),
        .relative_shifts (fold_shifts),
        .clear           (syndrome_clear),
        .nonzero         (syndrome_nonzero)
    );

    assign decision      = phase2[4].valid && phase2[4].layer == 3'd7 && phase2[4].position == 7'(DEGREE - 1);
    assign decision_slot = phase2[4].slot;
    assign converged     = !syndrome_nonzero[decision_slot];

    // ------------------------------------------------------------------------------
    // Macro input registers
    // ------------------------------------------------------------------------------

    // The slots never write check macros in the same cycle, so macro m of both
    // slots shares one data register.
    logic [63:0] check_data [3];

    for (genvar m = 0; m < 3; m++) begin : g_check_data
        logic sign_write;
        logic commit;

        assign sign_write = phase2[2].valid && sign_macro(phase2[2].layer) == 2'(m);
        assign commit     = phase2[1].valid && phase2[1].position < 7'(RECORD_WORDS)
            && minima_macro(phase2[1].layer) == 2'(m);

        always_ff @(posedge clk) begin
            if (sign_write || commit) begin
                check_data[m] <= sign_write ? lane_new_sign : commit_word;
            end
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_ports
        logic         phase1_read;
        logic         sign_pending;
        logic         phase2_write;
        logic         load_here;
        logic         unload_here;
        logic         data_clk;
        logic [383:0] write_data;

        assign phase1_read  = phase1[1].valid && phase1[1].slot == 1'(s) && slot_decoding[s];
        assign sign_pending = phase1[2].valid && phase1[2].slot == 1'(s);
        assign phase2_write = phase2[2].valid && phase2[2].slot == 1'(s);
        assign load_here    = load_write && load_slot == 1'(s);
        assign unload_here  = unload_read && unload_slot == 1'(s);

        // APP
        always_ff @(posedge clk) begin
            if (reset) begin
                app_read[s]  <= 1'b0;
                app_write[s] <= 1'b0;
            end else begin
                app_read[s]  <= phase1_read || unload_here;
                app_write[s] <= phase2_write || load_here;
            end
        end

        always_ff @(posedge clk) begin
            if (phase1_read) begin
                app_address[s] <= read_column;
            end else if (unload_here) begin
                app_address[s] <= unload_column;
            end else if (phase2_write) begin
                app_address[s] <= write_column[1];
            end else begin
                app_address[s] <= load_column;
            end
        end

        clock_gate u_gate_data (
            .clk         (clk),
            .enable      (phase2_write || load_here),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            write_data <= phase2_write ? lane_app_new : load_data;
        end

        assign app_write_data[s] = write_data;

        // Signs and minima
        for (genvar m = 0; m < 3; m++) begin : g_check
            logic sign_read;
            logic sign_write;
            logic commit;
            logic prefetch;

            assign sign_read  = sign_pending && sign_macro(phase1[2].layer) == 2'(m);
            assign sign_write = phase2_write && sign_macro(phase2[2].layer) == 2'(m);
            assign commit     = phase2[1].valid && phase2[1].slot == 1'(s)
                && phase2[1].position < 7'(RECORD_WORDS)
                && minima_macro(phase2[1].layer) == 2'(m);
            assign prefetch   = prefetch_read && phase2[1].slot == 1'(s)
                && minima_macro(phase2[1].layer + 3'd1) == 2'(m);

            always_ff @(posedge clk) begin
                if (reset) begin
                    check_read[s][m]  <= 1'b0;
                    check_write[s][m] <= 1'b0;
                end else begin
                    check_read[s][m]  <= sign_read || prefetch;
                    check_write[s][m] <= sign_write || commit;
                end
            end

            always_ff @(posedge clk) begin
                if (sign_read) begin
                    check_address[s][m] <= sign_address(phase1[2].layer, phase1[2].position);
                end else if (sign_write) begin
                    check_address[s][m] <= sign_address(phase2[2].layer, phase2[2].position);
                end else if (commit) begin
                    check_address[s][m] <= minima_base(phase2[1].layer) + 8'(phase2[1].position);
                end else begin
                    check_address[s][m] <= minima_base(phase2[1].layer + 3'd1)
                        + 8'(phase2[1].position - 7'(PREFETCH_AT));
                end
            end

            assign check_write_data[s][m] = check_data[m];

            // One access a cycle
            always_ff @(posedge clk) begin
                if (!reset) begin
                    assert (int'(sign_read) + int'(sign_write) + int'(commit) + int'(prefetch) <= 1);
                end
            end
        end

        // One access a cycle
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (int'(phase1_read) + int'(phase2_write) + int'(load_here) + int'(unload_here) <= 1);
            end
        end
    end

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            unload_signs[i] = app_read_data[unload_slot][6*i + 5];
        end
    end

    // ------------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------------

    sram_sp_256x128 u_app_a0 (
        .clk        (clk),
        .read       (app_read[0]),
        .write      (app_write[0]),
        .address    (app_address[0]),
        .write_data (app_write_data[0][127:0]),
        .read_data  (app_read_data[0][127:0])
    );

    sram_sp_256x128 u_app_a1 (
        .clk        (clk),
        .read       (app_read[0]),
        .write      (app_write[0]),
        .address    (app_address[0]),
        .write_data (app_write_data[0][255:128]),
        .read_data  (app_read_data[0][255:128])
    );

    sram_sp_256x128 u_app_a2 (
        .clk        (clk),
        .read       (app_read[0]),
        .write      (app_write[0]),
        .address    (app_address[0]),
        .write_data (app_write_data[0][383:256]),
        .read_data  (app_read_data[0][383:256])
    );

    sram_sp_256x128 u_app_b0 (
        .clk        (clk),
        .read       (app_read[1]),
        .write      (app_write[1]),
        .address    (app_address[1]),
        .write_data (app_write_data[1][127:0]),
        .read_data  (app_read_data[1][127:0])
    );

    sram_sp_256x128 u_app_b1 (
        .clk        (clk),
        .read       (app_read[1]),
        .write      (app_write[1]),
        .address    (app_address[1]),
        .write_data (app_write_data[1][255:128]),
        .read_data  (app_read_data[1][255:128])
    );

    sram_sp_256x128 u_app_b2 (
        .clk        (clk),
        .read       (app_read[1]),
        .write      (app_write[1]),
        .address    (app_address[1]),
        .write_data (app_write_data[1][383:256]),
        .read_data  (app_read_data[1][383:256])
    );

    sram_sp_256x64 u_check_a0 (
        .clk        (clk),
        .read       (check_read[0][0]),
        .write      (check_write[0][0]),
        .address    (check_address[0][0]),
        .write_data (check_write_data[0][0]),
        .read_data  (check_read_data[0][0])
    );

    sram_sp_256x64 u_check_a1 (
        .clk        (clk),
        .read       (check_read[0][1]),
        .write      (check_write[0][1]),
        .address    (check_address[0][1]),
        .write_data (check_write_data[0][1]),
        .read_data  (check_read_data[0][1])
    );

    sram_sp_256x64 u_check_a2 (
        .clk        (clk),
        .read       (check_read[0][2]),
        .write      (check_write[0][2]),
        .address    (check_address[0][2]),
        .write_data (check_write_data[0][2]),
        .read_data  (check_read_data[0][2])
    );

    sram_sp_256x64 u_check_b0 (
        .clk        (clk),
        .read       (check_read[1][0]),
        .write      (check_write[1][0]),
        .address    (check_address[1][0]),
        .write_data (check_write_data[1][0]),
        .read_data  (check_read_data[1][0])
    );

    sram_sp_256x64 u_check_b1 (
        .clk        (clk),
        .read       (check_read[1][1]),
        .write      (check_write[1][1]),
        .address    (check_address[1][1]),
        .write_data (check_write_data[1][1]),
        .read_data  (check_read_data[1][1])
    );

    sram_sp_256x64 u_check_b2 (
        .clk        (clk),
        .read       (check_read[1][2]),
        .write      (check_write[1][2]),
        .address    (check_address[1][2]),
        .write_data (check_write_data[1][2]),
        .read_data  (check_read_data[1][2])
    );

    sram_tp_128x64 u_q0 (
        .clk           (clk),
        .read_enable   (q_read_enable),
        .read_address  (q_read_address),
        .read_data     (q_read_data[63:0]),
        .write_enable  (q_write_enable),
        .write_address (q_write_address),
        .write_data    (q_write_data[63:0])
    );

    sram_tp_128x64 u_q1 (
        .clk           (clk),
        .read_enable   (q_read_enable),
        .read_address  (q_read_address),
        .read_data     (q_read_data[127:64]),
        .write_enable  (q_write_enable),
        .write_address (q_write_address),
        .write_data    (q_write_data[127:64])
    );

    sram_tp_128x64 u_q2 (
        .clk           (clk),
        .read_enable   (q_read_enable),
        .read_address  (q_read_address),
        .read_data     (q_read_data[191:128]),
        .write_enable  (q_write_enable),
        .write_address (q_write_address),
        .write_data    (q_write_data[191:128])
    );

    sram_tp_128x64 u_q3 (
        .clk           (clk),
        .read_enable   (q_read_enable),
        .read_address  (q_read_address),
        .read_data     (q_read_data[255:192]),
        .write_enable  (q_write_enable),
        .write_address (q_write_address),
        .write_data    (q_write_data[255:192])
    );

    sram_tp_128x64 u_q4 (
        .clk           (clk),
        .read_enable   (q_read_enable),
        .read_address  (q_read_address),
        .read_data     (q_read_data[319:256]),
        .write_enable  (q_write_enable),
        .write_address (q_write_address),
        .write_data    (q_write_data[319:256])
    );

    sram_tp_128x64 u_q5 (
        .clk           (clk),
        .read_enable   (q_read_enable),
        .read_address  (q_read_address),
        .read_data     (q_read_data[383:320]),
        .write_enable  (q_write_enable),
        .write_address (q_write_address),
        .write_data    (q_write_data[383:320])
    );

    // ------------------------------------------------------------------------------
    // Completions and busy
    // ------------------------------------------------------------------------------

    // Converged codewords report from the unload engine, failed ones from their
    // slot.
    assign unload_grant    = unload_report;
    assign report_grant[0] = report_request[0] && !unload_report;
    assign report_grant[1] = report_request[1] && !unload_report && !report_request[0];

    always_ff @(posedge clk) begin
        if (reset) begin
            codeword_done_valid <= 1'b0;
            entry_busy          <= 2'b00;
        end else begin
            codeword_done_valid <= unload_grant || report_grant != 2'b00;
            for (int e = 0; e < 2; e++) begin
                entry_busy[e] <= (!slot_idle[0] && slot_entry[0] == 1'(e))
                              || (!slot_idle[1] && slot_entry[1] == 1'(e))
                              || (unload_holding && unload_entry == 1'(e));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (unload_grant) begin
            codeword_done_entry      <= unload_entry;
            codeword_done_index      <= unload_index;
            codeword_done_ok         <= 1'b1;
            codeword_done_iterations <= unload_iterations;
        end else if (report_grant != 2'b00) begin
            codeword_done_entry      <= slot_entry[report_grant[1]];
            codeword_done_index      <= slot_index[report_grant[1]];
            codeword_done_ok         <= 1'b0;
            codeword_done_iterations <= slot_iteration[report_grant[1]];
        end
    end

    // ------------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------------

    // Every Q word is read once before its address comes round again.
    logic [127:0] q_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            q_pending <= '0;
        end else begin
            if (q_write_enable) begin
                assert (!q_pending[q_write_address]);
                q_pending[q_write_address] <= 1'b1;
            end
            if (q_read_enable) begin
                assert (q_pending[q_read_address]);
                q_pending[q_read_address] <= 1'b0;
            end
        end
    end

    // Unloads go only to a region released to the codeword's entry.
    always_ff @(posedge clk) begin
        if (!reset && merge_write_valid) begin
            assert (region_valid[merge_write_address[7:6]]
                && region_entry[merge_write_address[7:6]] == unload_entry);
        end
    end

    // A fold never meets a clear of the same slot.
    always_ff @(posedge clk) begin
        if (!reset && phase2[3].valid) begin
            assert (!syndrome_clear[phase2[3].slot]);
        end
    end

endmodule
