// ------------------------------------------------------------------------------
// skid_buffer.sv
// Two-entry input buffer with a registered ready
// ------------------------------------------------------------------------------

module skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             enable,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             head_valid;
    logic [WIDTH-1:0] head_data;
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             accept;
    logic             head_free;
    logic             spare_valid_next;

    assign accept    = in_valid && in_ready;
    assign head_free = !head_valid || out_ready;
    assign out_valid = head_valid;
    assign out_data  = head_data;

    assign spare_valid_next = head_free ? (spare_valid && accept) : (spare_valid || accept);

    // Control
    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= spare_valid || accept;
            end
            spare_valid <= spare_valid_next;
            in_ready    <= enable && !spare_valid_next;
        end
    end

    // Data
    always_ff @(posedge clk) begin
        if (head_free && spare_valid) begin
            head_data <= spare_data;
        end else if (head_free && accept) begin
            head_data <= in_data;
        end

        if (accept && (spare_valid || !head_free)) begin
            spare_data <= in_data;
        end
    end

endmodule
