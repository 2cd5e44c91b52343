// ------------------------------------------------------------------------------
// encoder_program.sv
// Parity registers and the encoder program engine
// ------------------------------------------------------------------------------

module encoder_program
    import ldpc_code_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         clear,
    input  logic         update_valid,
    input  logic [511:0] update,

    input  logic         start,
    output logic         busy,
    output logic [511:0] parity
);

    localparam int PC_BITS = $clog2(ENCODER_STEPS + 1);

    localparam logic [1:0] OP_ROTATE_ADD = 2'd0;
    localparam logic [1:0] OP_DENSE      = 2'd2;

    logic [63:0] registers [9];

    logic        execute_valid;
    logic [1:0]  execute_op;
    logic [3:0]  execute_dest;
    logic [5:0]  execute_rotation;
    logic [63:0] operand;
    logic [63:0] result;
    logic        dense_valid;
    logic [8:0]  execute_select;
    logic [8:0]  dense_select;
    logic [63:0] dense_value;
    logic        busy_pipeline;

    // --------------------------------------------------------------------------
    // Fetch
    // --------------------------------------------------------------------------

    logic               running;
    logic [PC_BITS-1:0] pc;
    logic               fetch_valid;
    logic [15:0]        fetch_step;
    logic               issue;
    logic               hold;

    assign issue = fetch_valid && !hold;

    always_ff @(posedge clk) begin
        if (reset) begin
            running     <= 1'b0;
            pc          <= '0;
            fetch_valid <= 1'b0;
        end else if (start) begin
            running     <= 1'b1;
            pc          <= '0;
            fetch_valid <= 1'b0;
        end else if (running) begin
            if (!fetch_valid || issue) begin
                fetch_valid <= (int'(pc) < ENCODER_STEPS);
                if (int'(pc) < ENCODER_STEPS) begin
                    pc <= pc + 1'b1;
                end
            end
            if (int'(pc) == ENCODER_STEPS && !fetch_valid && !busy_pipeline) begin
                running <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if ((!fetch_valid || issue) && int'(pc) < ENCODER_STEPS) begin
            fetch_step <= ENCODER_PROGRAM[int'(pc) * 16 +: 16];
        end
    end

    // --------------------------------------------------------------------------
    // Issue: operand read with forwarding
    // --------------------------------------------------------------------------

    // A dense step writes two cycles after issue, so the next issue waits for it
    assign hold          = (execute_valid && execute_op == OP_DENSE) || dense_valid;
    assign busy_pipeline = execute_valid || dense_valid;

    logic [3:0]  fetch_source;
    logic        forward;
    logic [63:0] source_value;
    logic [63:0] dest_value;

    assign fetch_source = fetch_step[9:6];
    assign forward      = execute_valid && execute_op != OP_DENSE && execute_dest == fetch_source;

    // Nine registers: codes 0 to 7 from one bank of eight, code 8 alone
    logic [7:0][63:0] low_registers;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            low_registers[index] = registers[index];
        end
    end

    assign source_value = fetch_source[3] ? registers[8] : low_registers[fetch_source[2:0]];
    assign dest_value   = execute_dest[3] ? registers[8] : low_registers[execute_dest[2:0]];

    always_ff @(posedge clk) begin
        if (reset) begin
            execute_valid <= 1'b0;
        end else begin
            execute_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            execute_op       <= fetch_step[15:14];
            execute_dest     <= fetch_step[13:10];
            execute_select   <= 9'(1) << fetch_step[13:10];
            execute_rotation <= fetch_step[5:0];
            operand          <= forward ? result : source_value;
        end
    end

    // --------------------------------------------------------------------------
    // Execute
    // --------------------------------------------------------------------------

    logic [63:0] rotated;

    encoder_rotator u_rotator (
        .value    (operand),
        .rotation (execute_rotation),
        .rotated  (rotated)
    );

    assign result = (execute_op == OP_ROTATE_ADD) ? (dest_value ^ rotated) : rotated;

    logic [63:0] dense_product;

    always_comb begin
        for (int row = 0; row < 64; row++) begin
            dense_product[row] = ^(ENCODER_DENSE[row * 64 +: 64] & operand);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            dense_valid <= 1'b0;
        end else begin
            dense_valid <= execute_valid && execute_op == OP_DENSE;
        end
    end

    always_ff @(posedge clk) begin
        if (execute_valid && execute_op == OP_DENSE) begin
            dense_select <= execute_select;
            dense_value  <= dense_product;
        end
    end

    // --------------------------------------------------------------------------
    // Register bank
    // --------------------------------------------------------------------------

    logic        bank_enable;
    logic        bank_clock;
    logic        step_write;
    logic        write_enable;
    logic [8:0]  write_select;
    logic [63:0] write_value;

    assign step_write   = execute_valid && execute_op != OP_DENSE;
    assign write_enable = step_write || dense_valid;
    assign write_select = dense_valid ? dense_select : (step_write ? execute_select : 9'd0);
    assign write_value  = dense_valid ? dense_value : result;
    assign bank_enable  = clear || update_valid || write_enable;

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
        for (int index = 0; index < 9; index++) begin
            if (clear) begin
                registers[index] <= '0;
            end else if (update_valid && index < 8) begin
                registers[index] <= registers[index] ^ update[index * 64 +: 64];
            end else if (write_select[index]) begin
                registers[index] <= write_value;
            end
        end
    end

    // Parity column 128 + j
    for (genvar j = 0; j < 8; j++) begin : g_parity
        assign parity[j * 64 +: 64] = registers[ENCODER_PARITY_REGISTER[j * 4 +: 4]];
    end

    assign busy = start || running;

endmodule
