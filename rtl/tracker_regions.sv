// ------------------------------------------------------------------------------
// tracker_regions.sv
// Ownership of the four merged-page regions
// ------------------------------------------------------------------------------

module tracker_regions (
    input  logic       clk,
    input  logic       reset,

    input  logic [1:0] entry_allocated,
    input  logic [1:0] entry_failed,
    input  logic [1:0] entry_quiet,
    input  logic       oldest,
    input  logic       allocate,
    input  logic       allocate_entry,
    input  logic       region_done_valid,
    input  logic [1:0] region_done_index,

    output logic [3:0] region_valid,
    output logic [3:0] region_entry,
    output logic [3:0] region_held
);

    // --------------------------------------------------------------------------
    // Regions each entry has finished with
    // --------------------------------------------------------------------------

    logic [3:0] finished [2];

    always_ff @(posedge clk) begin
        if (reset) begin
            finished[0] <= '0;
            finished[1] <= '0;
        end else begin
            for (int e = 0; e < 2; e++) begin
                if (allocate && allocate_entry == 1'(e)) begin
                    finished[e] <= '0;
                end
            end
            if (region_done_valid) begin
                finished[region_entry[region_done_index]][region_done_index] <= 1'b1;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Release and take back
    // --------------------------------------------------------------------------

    logic [3:0] needs [2];
    logic       younger;

    assign younger = !oldest;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            needs[e] = (entry_allocated[e] && !entry_failed[e]) ? ~finished[e] : 4'b0000;
        end
    end

    // A region taken from a failed entry stays held until that entry has left
    // the loader and the decoder, because a stopping slot may still write it
    logic [3:0] held_entry;

    always_ff @(posedge clk) begin
        if (reset) begin
            region_valid <= '0;
            region_entry <= '0;
            region_held  <= '0;
            held_entry   <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (region_valid[k]) begin
                    if (entry_failed[region_entry[k]]) begin
                        region_valid[k] <= 1'b0;
                        region_held[k]  <= 1'b1;
                        held_entry[k]   <= region_entry[k];
                    end else if (region_done_valid && region_done_index == 2'(k)) begin
                        region_valid[k] <= 1'b0;
                    end
                end else if (region_held[k]) begin
                    if (entry_quiet[held_entry[k]]) begin
                        region_held[k] <= 1'b0;
                    end
                end else if (needs[oldest][k]) begin
                    region_valid[k] <= 1'b1;
                    region_entry[k] <= oldest;
                end else if (needs[younger][k]) begin
                    region_valid[k] <= 1'b1;
                    region_entry[k] <= younger;
                end
            end
        end
    end

    // --------------------------------------------------------------------------
    // Checks
    // --------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset) begin
            for (int k = 0; k < 4; k++) begin
                // A region never goes to an entry that is done with it
                assert (!(region_valid[k] && finished[region_entry[k]][k]));
                assert (!(region_valid[k] && !entry_allocated[region_entry[k]]));
                assert (!(region_valid[k] && region_held[k]));
            end
            assert (!(region_done_valid && !region_valid[region_done_index]));
        end
    end

endmodule
