// ------------------------------------------------------------------------------
// tracker_completion.sv
// Completion queue to clk_fab and the cpl port
// ------------------------------------------------------------------------------

module tracker_completion (
    input  logic        clk_core,
    input  logic        reset_core,
    input  logic        clk_fab,
    input  logic        reset_fab,

    input  logic [1:0]  request,
    input  logic [1:0][31:0] request_data,
    output logic [1:0]  grant,

    output logic [31:0] cpl_tdata,
    output logic        cpl_tvalid,
    input  logic        cpl_tready,
    input  logic        cpl_port_open
);

    // --------------------------------------------------------------------------
    // Order between the entries
    // --------------------------------------------------------------------------

    // When both entries wait for queue space, the one that asked first goes first
    logic  first;
    logic  choice;
    logic  write_valid;
    logic  write_ready;
    logic [31:0] write_data;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            first <= 1'b0;
        end else if (request == 2'b01) begin
            first <= 1'b0;
        end else if (request == 2'b10) begin
            first <= 1'b1;
        end
    end

    assign choice      = (request == 2'b11) ? first : request[1];
    assign write_valid = |request;
    assign write_data  = request_data[choice];
    assign grant[0]    = write_valid && write_ready && !choice;
    assign grant[1]    = write_valid && write_ready && choice;

    // --------------------------------------------------------------------------
    // Clock crossing
    // --------------------------------------------------------------------------

    logic        read_valid;
    logic        read_ready;
    logic [31:0] read_data;

    async_fifo #(
        .WIDTH      (32),
        .DEPTH_LOG2 (2)
    ) u_fifo (
        .write_clk   (clk_core),
        .write_reset (reset_core),
        .write_valid (write_valid),
        .write_ready (write_ready),
        .write_data  (write_data),
        .read_clk    (clk_fab),
        .read_reset  (reset_fab),
        .read_valid  (read_valid),
        .read_ready  (read_ready),
        .read_data   (read_data)
    );

    // --------------------------------------------------------------------------
    // Output register
    // --------------------------------------------------------------------------

    assign read_ready = cpl_port_open && (!cpl_tvalid || cpl_tready);

    always_ff @(posedge clk_fab) begin
        if (reset_fab) begin
            cpl_tvalid <= 1'b0;
        end else if (!cpl_port_open) begin
            cpl_tvalid <= 1'b0;
        end else if (read_valid && read_ready) begin
            cpl_tvalid <= 1'b1;
        end else if (cpl_tready) begin
            cpl_tvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk_fab) begin
        if (read_valid && read_ready) begin
            cpl_tdata <= read_data;
        end
    end

    // --------------------------------------------------------------------------
    // Checks
    // --------------------------------------------------------------------------

    logic [31:0] held_data;
    logic        held_valid;

    always_ff @(posedge clk_fab) begin
        held_valid <= !reset_fab && cpl_port_open && cpl_tvalid && !cpl_tready;
        held_data  <= cpl_tdata;
        if (!reset_fab && held_valid && cpl_port_open) begin
            assert (cpl_tvalid && cpl_tdata == held_data);
        end
    end

endmodule
