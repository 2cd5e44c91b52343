// ------------------------------------------------------------------------------
// reset_control.sv
// Reset sequencing and port opening for one domain
// ------------------------------------------------------------------------------

module reset_control #(
    parameter int PIN_COUNT    = 2,
    parameter int PEER_COUNT   = 1,
    parameter int ASSERT_DELAY = 12,
    parameter int HOLD_CYCLES  = 4
) (
    input  logic                  clk,
    input  logic [PIN_COUNT-1:0]  reset_pins_n,
    input  logic [PEER_COUNT-1:0] peer_ready,
    output logic                  reset,
    output logic                  ready,
    output logic                  port_open
);

    localparam int COUNT_LIMIT = (ASSERT_DELAY > HOLD_CYCLES) ? ASSERT_DELAY : HOLD_CYCLES;
    localparam int COUNT_WIDTH = $clog2(COUNT_LIMIT + 1);

    typedef enum logic [1:0] {
        RUNNING,
        CLOSING,
        HOLDING
    } state_t;

    state_t                  state;
    logic [COUNT_WIDTH-1:0]  count;
    logic [PIN_COUNT-1:0]    pins_seen_n;
    logic [PEER_COUNT-1:0]   peers_seen;
    logic [PEER_COUNT-1:0]   peers_cycled;
    logic                    pin_low;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    for (genvar pin = 0; pin < PIN_COUNT; pin++) begin : g_pin
        sync_bit u_pin_sync (
            .clk      (clk),
            .data_in  (reset_pins_n[pin]),
            .data_out (pins_seen_n[pin])
        );
    end

    for (genvar peer = 0; peer < PEER_COUNT; peer++) begin : g_peer
        sync_bit u_peer_sync (
            .clk      (clk),
            .data_in  (peer_ready[peer]),
            .data_out (peers_seen[peer])
        );
    end

    assign pin_low = !(&pins_seen_n);

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // An unknown state after power-up falls into the running branch, so the
    // first pin seen low starts a clean sequence.
    always_ff @(posedge clk) begin
        if (state == HOLDING) begin
            if (count >= COUNT_WIDTH'(HOLD_CYCLES) && !pin_low) begin
                state <= RUNNING;
                reset <= 1'b0;
                ready <= 1'b1;
            end else if (count < COUNT_WIDTH'(HOLD_CYCLES)) begin
                count <= count + 1'b1;
            end
        end else if (state == CLOSING) begin
            if (count == COUNT_WIDTH'(ASSERT_DELAY - 1)) begin
                state <= HOLDING;
                reset <= 1'b1;
                count <= COUNT_WIDTH'(1);
            end else begin
                count <= count + 1'b1;
            end
        end else if (pin_low) begin
            state <= CLOSING;
            ready <= 1'b0;
            count <= COUNT_WIDTH'(1);
        end
    end

    // A peer is trusted again only after it has been seen out of service
    // during this sequence. A stale high from before the peer noticed the
    // reset could otherwise open the port early.
    always_ff @(posedge clk) begin
        if (state == CLOSING || state == HOLDING) begin
            peers_cycled <= peers_cycled | ~peers_seen;
        end else if (pin_low) begin
            peers_cycled <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Port
    // ------------------------------------------------------------------------

    // Combinational on purpose: each unit registers it into its own handshake
    // flop, which then closes on the edge after a pin is seen low.
    assign port_open = ready && !pin_low && (&(peers_seen & peers_cycled));

endmodule
