// ------------------------------------------------------------------------------
// encoder_stream.sv
// Program beat queue and prg output register
// ------------------------------------------------------------------------------

module encoder_stream (
    input  logic         clk,
    input  logic         reset,

    input  logic         push_valid,
    input  logic [127:0] push_data,
    input  logic [1:0]   push_codeword,
    input  logic         push_last,
    output logic [1:0]   queue_count,

    input  logic [15:0]  page_tag,
    output logic         page_done_valid,

    output logic [127:0] prg_tdata,
    output logic [17:0]  prg_tuser,
    output logic         prg_tlast,
    output logic         prg_tvalid,
    input  logic         prg_tready,
    input  logic         prg_port_open
);

    // --------------------------------------------------------------------------
    // Shift queue, head on the port
    // --------------------------------------------------------------------------

    // Three beats move down one place on every accepted beat, so entry 0 is the
    // output register itself
    logic [127:0] beat_data     [3];
    logic [1:0]   beat_codeword [3];
    logic         beat_last     [3];
    logic         pop;
    logic [1:0]   count_after_pop;
    logic [1:0]   count_next;

    assign pop             = prg_tvalid && prg_tready;
    assign count_after_pop = queue_count - 2'(pop);
    assign count_next      = count_after_pop + 2'(push_valid);

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= '0;
            prg_tvalid  <= 1'b0;
        end else begin
            queue_count <= count_next;
            prg_tvalid  <= prg_port_open && count_next != 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 3; index++) begin
            if (push_valid && count_after_pop == 2'(index)) begin
                beat_data[index]     <= push_data;
                beat_codeword[index] <= push_codeword;
            end else if (pop && index < 2) begin
                beat_data[index]     <= beat_data[index + 1];
                beat_codeword[index] <= beat_codeword[index + 1];
            end
        end
    end

    // Last-beat flags are reset, because prg_tlast is a control output
    always_ff @(posedge clk) begin
        if (reset) begin
            beat_last <= '{default: 1'b0};
        end else begin
            for (int index = 0; index < 3; index++) begin
                if (push_valid && count_after_pop == 2'(index)) begin
                    beat_last[index] <= push_last;
                end else if (pop && index < 2) begin
                    beat_last[index] <= beat_last[index + 1];
                end
            end
        end
    end

    assign prg_tdata = beat_data[0];
    assign prg_tlast = beat_last[0];
    assign prg_tuser = {beat_codeword[0], page_tag};

    // --------------------------------------------------------------------------
    // Page end
    // --------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            page_done_valid <= 1'b0;
        end else begin
            page_done_valid <= pop && beat_last[0] && beat_codeword[0] == 2'd3;
        end
    end

    // --------------------------------------------------------------------------
    // Checks
    // --------------------------------------------------------------------------

    logic stalled;

    always_ff @(posedge clk) begin
        stalled <= !reset && prg_tvalid && !prg_tready;
        if (!reset) begin
            assert (!(push_valid && queue_count == 2'd3 && !pop));
            // A stalled beat stays on the port until taken, unless the port closes
            assert (!(stalled && prg_port_open && !prg_tvalid));
        end
    end

endmodule
