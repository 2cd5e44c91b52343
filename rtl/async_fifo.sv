// ------------------------------------------------------------------------------
// async_fifo.sv
// Dual-clock FIFO with Gray-coded pointers
// ------------------------------------------------------------------------------

module async_fifo #(
    parameter int WIDTH      = 8,
    parameter int DEPTH_LOG2 = 3
) (
    input  logic             write_clk,
    input  logic             write_reset,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,

    input  logic             read_clk,
    input  logic             read_reset,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data
);

    localparam int DEPTH         = 1 << DEPTH_LOG2;
    localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

    logic [WIDTH-1:0]         storage [DEPTH];

    logic [POINTER_WIDTH-1:0] write_binary;
    logic [POINTER_WIDTH-1:0] write_gray;
    logic [POINTER_WIDTH-1:0] write_binary_next;
    logic [POINTER_WIDTH-1:0] write_gray_synced;

    logic [POINTER_WIDTH-1:0] read_binary;
    logic [POINTER_WIDTH-1:0] read_gray;
    logic [POINTER_WIDTH-1:0] read_binary_next;
    logic [POINTER_WIDTH-1:0] read_gray_synced;

    logic                     full;
    logic                     empty;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    localparam logic [POINTER_WIDTH-1:0] FULL_DIFFERENCE = {2'b11, {(POINTER_WIDTH-2){1'b0}}};

    assign full              = (write_gray ^ read_gray_synced) == FULL_DIFFERENCE;
    assign write_ready       = !full && !write_reset;
    assign write_binary_next = write_binary + 1'b1;

    always_ff @(posedge write_clk) begin
        if (write_reset) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_valid && write_ready) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_valid && write_ready) begin
            storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Pointer crossings
    // ------------------------------------------------------------------------

    for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_sync
        sync_bit u_write_pointer_sync (
            .clk      (read_clk),
            .data_in  (write_gray[bit_index]),
            .data_out (write_gray_synced[bit_index])
        );

        sync_bit u_read_pointer_sync (
            .clk      (write_clk),
            .data_in  (read_gray[bit_index]),
            .data_out (read_gray_synced[bit_index])
        );
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    assign empty            = read_gray == write_gray_synced;
    assign read_valid       = !empty && !read_reset;
    assign read_binary_next = read_binary + 1'b1;

    always_ff @(posedge read_clk) begin
        if (read_reset) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_valid && read_ready) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // Storage is read across the crossing. An entry is stable from before its
    // write pointer is seen until after its read pointer returns.
    assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

endmodule
