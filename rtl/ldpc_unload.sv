// ------------------------------------------------------------------------------
// ldpc_unload.sv
// Data decisions of a converged slot to the merged page
// ------------------------------------------------------------------------------

module ldpc_unload (
    input  logic         clk,
    input  logic         reset,

    input  logic [1:0]   slot_waiting,
    input  logic [1:0]   slot_entry,
    input  logic [3:0]   slot_index,
    input  logic [7:0]   slot_iteration,
    input  logic [1:0]   entry_abort,
    input  logic [3:0]   region_valid,
    input  logic [3:0]   region_entry,

    output logic         unload_start,
    output logic         unload_start_slot,
    output logic         unload_slot,
    output logic         unload_free,
    output logic         app_read,
    output logic [7:0]   app_column,
    input  logic [63:0]  app_signs,

    output logic         merge_write_valid,
    input  logic         merge_write_ready,
    output logic [7:0]   merge_write_address,
    output logic [127:0] merge_write_data,

    output logic         holding,
    output logic         report_request,
    input  logic         report_grant,
    output logic         report_entry,
    output logic [1:0]   report_index,
    output logic [3:0]   report_iterations
);

    logic       active;
    logic       entry;
    logic [1:0] index;
    logic [3:0] iterations;
    logic [7:0] column;
    logic       aborted;
    logic       region_ok;
    logic       flush;

    // ------------------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------------------

    function automatic logic slot_ready(
        input logic       waiting,
        input logic       slot_entry_bit,
        input logic [1:0] slot_index_bits
    );
        return waiting
            && region_valid[slot_index_bits]
            && region_entry[slot_index_bits] == slot_entry_bit
            && !entry_abort[slot_entry_bit];
    endfunction

    logic [1:0] ready;

    assign ready[0]          = slot_ready(slot_waiting[0], slot_entry[0], slot_index[1:0]);
    assign ready[1]          = slot_ready(slot_waiting[1], slot_entry[1], slot_index[3:2]);
    assign unload_start      = !active && ready != 2'b00;
    assign unload_start_slot = !ready[0];

    assign aborted   = entry_abort[entry];
    assign region_ok = region_valid[index] && region_entry[index] == entry;
    assign flush     = active && aborted;

    // ------------------------------------------------------------------------------
    // APP reads
    // ------------------------------------------------------------------------------

    // Columns are read one a cycle without waiting for the tracker. A word that
    // finds the output register still full is dropped, and the reads restart at
    // its first column, so nothing needs more than one word of buffering. The
    // slot is handed back once the last word is in the output register, and
    // the completion follows the last write.

    logic [2:0]  valid_pipe;
    logic [7:0]  column_pipe [3];
    logic [5:0]  last_shift;
    logic [5:0]  shift_pipe [1:2];
    logic [63:0] signs;
    logic [63:0] natural;
    logic [63:0] low_half;
    logic        arrive;
    logic        replay;
    logic        pop;
    logic        last_word;
    logic        merge_write_valid_held;

    assign app_read   = active && !aborted && !column[7] && !replay;
    assign app_column = column;

    ldpc_column_table u_table (
        .column          (column_pipe[0]),
        .layers          (),
        .relative_shifts (),
        .last_shift      (last_shift)
    );

    always_ff @(posedge clk) begin
        if (reset || flush || replay) begin
            valid_pipe <= 3'd0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], app_read};
        end
    end

    always_ff @(posedge clk) begin
        column_pipe[0] <= column;
        column_pipe[1] <= column_pipe[0];
        column_pipe[2] <= column_pipe[1];
        shift_pipe[1]  <= last_shift;
        shift_pipe[2]  <= shift_pipe[1];
        signs          <= app_signs;
    end

    // APP words sit in the lane order of the column's last layer, so lane i holds
    // bit (i + s) mod 64 of the column, s being the last shift.
    always_comb begin
        logic [127:0] doubled;
        doubled = {signs, signs} >> (7'd64 - {1'b0, shift_pipe[2]});
        natural = doubled[63:0];
    end

    always_ff @(posedge clk) begin
        if (valid_pipe[2] && !column_pipe[2][0]) begin
            low_half <= natural;
        end
    end

    // ------------------------------------------------------------------------------
    // Output word
    // ------------------------------------------------------------------------------

    logic [5:0] word;

    assign arrive    = valid_pipe[2] && column_pipe[2][0];
    assign pop       = merge_write_valid && merge_write_ready;
    assign replay    = arrive && merge_write_valid_held && !pop;
    assign last_word = pop && word == 6'd63;
    assign unload_free = arrive && !replay && column_pipe[2] == 8'd127;

    always_ff @(posedge clk) begin
        if (reset) begin
            active                 <= 1'b0;
            unload_slot            <= 1'b0;
            entry                  <= 1'b0;
            index                  <= 2'd0;
            column                 <= 8'd0;
            merge_write_valid_held <= 1'b0;
            report_request         <= 1'b0;
        end else begin
            if (unload_start) begin
                active      <= 1'b1;
                unload_slot <= unload_start_slot;
                entry       <= slot_entry[unload_start_slot];
                index       <= slot_index[2*unload_start_slot +: 2];
                iterations  <= slot_iteration[4*unload_start_slot +: 4];
                column      <= 8'd0;
            end else if (flush || report_grant) begin
                active         <= 1'b0;
                report_request <= 1'b0;
            end else if (last_word) begin
                report_request <= 1'b1;
            end else if (replay) begin
                column <= {column_pipe[2][7:1], 1'b0};
            end else if (app_read) begin
                column <= column + 8'd1;
            end

            if (unload_start || flush) begin
                merge_write_valid_held <= 1'b0;
            end else if (arrive && !replay) begin
                merge_write_valid_held <= 1'b1;
            end else if (pop) begin
                merge_write_valid_held <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (arrive && !replay) begin
            merge_write_data <= {natural, low_half};
            word             <= column_pipe[2][6:1];
        end
    end

    assign merge_write_valid   = merge_write_valid_held && region_ok && !aborted;
    assign merge_write_address = {index, word};
    assign holding             = active;
    assign report_entry        = entry;
    assign report_index        = index;
    assign report_iterations   = iterations;

    // Unload invariants
    always_ff @(posedge clk) begin
        if (!reset && merge_write_valid) begin
            assert (region_valid[index] && region_entry[index] == entry);
        end
        if (!reset && arrive && !replay && merge_write_valid_held) begin
            assert (pop);
        end
    end

endmodule
