// ------------------------------------------------------------------------------
// ldpc_lane.sv
// One decoder lane: check messages, Q and minima
// ------------------------------------------------------------------------------

module ldpc_lane (
    input  logic        clk,
    input  logic        clk_running,
    input  logic        clk_record,

    input  logic [5:0]  app_value,
    input  logic        old_sign,
    input  logic [16:0] old_record,
    input  logic [6:0]  old_position,
    input  logic [1:0]  old_offset,
    input  logic        first_iteration,
    input  logic        update_first,
    input  logic [6:0]  update_position,
    output logic [5:0]  q_value,

    input  logic [6:0]  new_position,
    input  logic [1:0]  new_offset,
    input  logic [5:0]  q_read,
    output logic [5:0]  app_new,
    output logic        new_sign,
    output logic [16:0] record
);

    // ------------------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------------------

    // APP, Q and R are kept in sign-magnitude ({sign, magnitude[4:0]}) with zero
    // always positive, so the hard decision of a value is its top bit.

    function automatic logic [5:0] signed_sum(
        input logic       a_sign,
        input logic [4:0] a_magnitude,
        input logic       b_sign,
        input logic [4:0] b_magnitude
    );
        logic       opposite;
        logic [5:0] raw;
        logic       negative;
        logic [4:0] magnitude;

        opposite = a_sign != b_sign;
        raw      = {1'b0, a_magnitude} + ({1'b0, b_magnitude} ^ {6{opposite}}) + 6'(opposite);
        negative = opposite && raw[5];
        if (!opposite && raw[5]) begin
            magnitude = 5'd31;
        end else if (negative) begin
            magnitude = 5'(-raw[4:0]);
        end else begin
            magnitude = raw[4:0];
        end
        return {(a_sign ^ negative) && magnitude != 5'd0, magnitude};
    endfunction

    function automatic logic [4:0] less_offset(
        input logic [4:0] magnitude,
        input logic [1:0] offset
    );
        return (magnitude > {3'd0, offset}) ? magnitude - {3'd0, offset} : 5'd0;
    endfunction

    // ------------------------------------------------------------------------------
    // Phase 1: old check message
    // ------------------------------------------------------------------------------

    logic [4:0] old_min1;
    logic [4:0] old_min2;
    logic [6:0] old_index;
    logic [4:0] old_chosen;
    logic       r_old_sign;
    logic [4:0] r_old_magnitude;

    assign old_min1   = old_record[4:0];
    assign old_min2   = old_record[9:5];
    assign old_index  = old_record[16:10];
    assign old_chosen = (old_index == old_position) ? old_min2 : old_min1;

    always_ff @(posedge clk) begin
        r_old_sign      <= first_iteration ? 1'b0 : old_sign;
        r_old_magnitude <= first_iteration ? 5'd0 : less_offset(old_chosen, old_offset);
    end

    // ------------------------------------------------------------------------------
    // Phase 1: Q
    // ------------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        q_value <= signed_sum(app_value[5], app_value[4:0], !r_old_sign, r_old_magnitude);
    end

    // ------------------------------------------------------------------------------
    // Phase 1: minima
    // ------------------------------------------------------------------------------

    logic [4:0] min1;
    logic [4:0] min2;
    logic [6:0] index;
    logic       parity;
    logic       below_min1;
    logic       below_min2;

    assign below_min1 = q_value[4:0] < min1;
    assign below_min2 = q_value[4:0] < min2;

    // The first position loads the state that an update from min1 = min2 = 31
    // and index 0 would leave.
    always_ff @(posedge clk_running) begin
        if (update_first) begin
            min1   <= q_value[4:0];
            min2   <= 5'd31;
            index  <= 7'd0;
            parity <= q_value[5];
        end else begin
            if (below_min1) begin
                min1  <= q_value[4:0];
                min2  <= min1;
                index <= update_position;
            end else if (below_min2) begin
                min2  <= q_value[4:0];
            end
            parity <= parity ^ q_value[5];
        end
    end

    // ------------------------------------------------------------------------------
    // Committed record
    // ------------------------------------------------------------------------------

    logic [4:0] record_min1;
    logic [4:0] record_min2;
    logic [6:0] record_index;
    logic       record_parity;

    always_ff @(posedge clk_record) begin
        record_min1   <= min1;
        record_min2   <= min2;
        record_index  <= index;
        record_parity <= parity;
    end

    assign record = {record_index, record_min2, record_min1};

    // ------------------------------------------------------------------------------
    // Phase 2: new check message and APP
    // ------------------------------------------------------------------------------

    logic [4:0] new_chosen;
    logic [4:0] r_new_magnitude;

    assign new_chosen = (record_index == new_position) ? record_min2 : record_min1;

    always_ff @(posedge clk) begin
        r_new_magnitude <= less_offset(new_chosen, new_offset);
    end

    assign new_sign = record_parity ^ q_read[5];
    assign app_new  = signed_sum(q_read[5], q_read[4:0], new_sign, r_new_magnitude);

endmodule
