// ------------------------------------------------------------------------------
// sram_sp_256x64.sv
// Single-port 256x64 SRAM wrapper
// ------------------------------------------------------------------------------

module sram_sp_256x64 (
    input  logic         clk,
    input  logic         read,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [63:0]  write_data,
    output logic [63:0]  read_data
);

    fakeram_256x64 u_macro (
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
