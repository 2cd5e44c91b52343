// ------------------------------------------------------------------------------
// sync_bit.sv
// Two-flop synchronizer for one bit
// ------------------------------------------------------------------------------

module sync_bit (
    input  logic clk,
    input  logic data_in,
    output logic data_out
);

    // No reset, because no ASAP7 scan flop has an asynchronous one. The output
    // settles two edges after the clock starts.
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= data_in;
        stage2 <= stage1;
    end

    assign data_out = stage2;

endmodule
