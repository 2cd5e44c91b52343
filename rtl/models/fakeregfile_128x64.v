// ------------------------------------------------------------------------------
// fakeregfile_128x64.v
// Behavioural model of the 128x64 two-port register file
// ------------------------------------------------------------------------------

module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    // Write port
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read port, unknown in a cycle without a read like the SRAM models
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
