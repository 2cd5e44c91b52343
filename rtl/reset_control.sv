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

    localparam int DEPTH = ASSERT_DELAY + HOLD_CYCLES;

    logic [DEPTH-1:0]        sequence_stages;
    logic                    in_sequence;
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

    // The sequence is a shift register of the seen pin, so it needs no reset
    // of its own: a pin held low fills it with known ones at power-up, and a
    // short pulse still travels the whole length and gives a full reset.
    always_ff @(posedge clk) begin
        sequence_stages <= {sequence_stages[DEPTH-2:0], pin_low};
    end

    assign in_sequence = |sequence_stages;

    always_ff @(posedge clk) begin
        reset <= |sequence_stages[DEPTH-2:ASSERT_DELAY-2];
        ready <= !pin_low && !in_sequence;
    end

    // A peer is trusted again only after it has been seen out of service
    // during this sequence. A stale high from before the peer noticed the
    // reset could otherwise open the port early.
    always_ff @(posedge clk) begin
        if (in_sequence) begin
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
