// ------------------------------------------------------------------------------
// fakeram_256x128.v
// Behavioural model of the 256x128 SRAM macro
// ------------------------------------------------------------------------------

module fakeram_256x128 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [127:0] wd_in,
    output reg [127:0] rd_out
);

    reg [127:0] memory [0:255];

    // Output is unknown in every cycle that does not read, so that a caller
    // cannot rely on held data.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out          <= {128{1'bx}};
        end else if (ce_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
