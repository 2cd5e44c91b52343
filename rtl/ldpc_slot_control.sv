// ------------------------------------------------------------------------------
// ldpc_slot_control.sv
// State of one codeword slot
// ------------------------------------------------------------------------------

module ldpc_slot_control (
    input  logic       clk,
    input  logic       reset,

    input  logic       load_start,
    input  logic       load_entry,
    input  logic [1:0] load_index,
    input  logic [3:0] load_cap,
    input  logic [1:0] load_offset,
    input  logic       load_done,
    input  logic       window_start,
    input  logic       decision,
    input  logic       converged,
    input  logic       unload_start,
    input  logic       unload_free,
    input  logic       report_grant,
    input  logic [1:0] entry_abort,

    output logic       idle,
    output logic       decoding,
    output logic       waiting,
    output logic       report_request,
    output logic       syndrome_clear,
    output logic       entry,
    output logic [1:0] index,
    output logic [1:0] offset,
    output logic [2:0] layer,
    output logic [3:0] iteration
);

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        READY,
        DECODE,
        WAIT,
        UNLOAD,
        REPORT
    } mode_t;

    mode_t      mode;
    logic [3:0] cap;
    logic       aborted;

    assign aborted = entry_abort[entry];

    // ------------------------------------------------------------------------------
    // Mode
    // ------------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            mode      <= IDLE;
            layer     <= 3'd0;
            iteration <= 4'd0;
        end else begin
            case (mode)
                IDLE: begin
                    if (load_start) begin
                        mode <= LOAD;
                    end
                end
                LOAD: begin
                    if (load_done) begin
                        mode <= READY;
                    end
                end
                READY: begin
                    if (window_start) begin
                        mode      <= aborted ? IDLE : DECODE;
                        layer     <= 3'd0;
                        iteration <= 4'd0;
                    end
                end
                // An abort takes effect only at a window start, so that a window
                // that has written Q always reads it back. The decision on an
                // iteration comes a few cycles into the next window, when
                // iteration already counts the iterations run.
                DECODE: begin
                    if (window_start) begin
                        if (aborted) begin
                            mode <= IDLE;
                        end
                        layer <= layer + 3'd1;
                        if (layer == 3'd7) begin
                            iteration <= iteration + 4'd1;
                        end
                    end else if (decision) begin
                        if (converged) begin
                            mode <= WAIT;
                        end else if (iteration == cap) begin
                            mode <= REPORT;
                        end
                    end
                end
                WAIT: begin
                    if (aborted) begin
                        mode <= IDLE;
                    end else if (unload_start) begin
                        mode <= UNLOAD;
                    end
                end
                UNLOAD: begin
                    if (aborted || unload_free) begin
                        mode <= IDLE;
                    end
                end
                REPORT: begin
                    if (report_grant) begin
                        mode <= IDLE;
                    end
                end
                default: begin
                    mode <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------------
    // Codeword fields
    // ------------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            entry <= 1'b0;
        end else if (mode == IDLE && load_start) begin
            entry <= load_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (mode == IDLE && load_start) begin
            index  <= load_index;
            cap    <= load_cap;
            offset <= load_offset;
        end
    end

    // ------------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------------

    assign idle           = mode == IDLE;
    assign decoding       = mode == DECODE;
    assign waiting        = mode == WAIT;
    assign report_request = mode == REPORT;
    assign syndrome_clear = (mode == READY && window_start) || (mode == DECODE && decision && !window_start);

    // Single-event checks
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(load_start && mode != IDLE));
            assert (!(load_done && mode != LOAD));
            assert (!(unload_start && mode != WAIT));
            assert (!(unload_free && mode != UNLOAD && mode != IDLE));
        end
    end

endmodule
