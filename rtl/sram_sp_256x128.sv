// ------------------------------------------------------------------------------
// sram_sp_256x128.sv
// Single-port 256x128 SRAM wrapper
// ------------------------------------------------------------------------------

module sram_sp_256x128 (
    input  logic         clk,
    input  logic         read,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (read | write),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

    // One access a cycle. Strobes that are still unknown before the caller's
    // reset are not flagged.
    always @(posedge clk) begin
        assert (!(read === 1'b1 && write === 1'b1));
    end

endmodule
