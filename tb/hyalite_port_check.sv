// ------------------------------------------------------------------------------
// hyalite_port_check.sv
// Handshake and reset-closing rules of one stream port
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module hyalite_port_check #(
  parameter string NAME          = "port",
  parameter int    WIDTH         = 32,
  parameter bit    BLOCK_VALID   = 1,
  parameter bit    LLR_CLOSES    = 0,
  parameter int    CLOSE_EDGES   = 4,
  parameter real   OPEN_NS       = 37.5
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             rst_core_n,
  input  logic             rst_fab_n,
  input  logic             rst_llr_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               errors
);

  // ============================================================================
  // Reset pins behind this port
  // ============================================================================

  logic    closing;
  logic    block_side;
  realtime fall_time;
  realtime rise_time;

  assign closing    = !rst_core_n || !rst_fab_n || (LLR_CLOSES && !rst_llr_n);
  assign block_side = BLOCK_VALID ? valid : ready;

  initial begin
    fall_time = 0.0;
    rise_time = 0.0;
  end

  always @(posedge closing) fall_time = $realtime;
  always @(negedge closing) rise_time = $realtime;

  // ============================================================================
  // Cycle checks
  // ============================================================================

  // A pin may rise before the port has closed. The block still finishes its
  // reset sequence, so the port must be closed on the edge after the limit
  // whether or not the pin is still low.

  realtime          counted_fall;
  realtime          counted_rise;
  bit               tracking;
  int               edges;
  bit               open_pending;
  realtime          last_edge;
  logic             last_valid;
  logic             last_ready;
  logic [WIDTH-1:0] last_data;

  initial begin
    errors       = 0;
    counted_fall = 0.0;
    counted_rise = 0.0;
    tracking     = 0;
    edges        = 0;
    open_pending = 0;
    last_edge    = 0.0;
    last_valid   = 0;
    last_ready   = 0;
    last_data    = '0;
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.3f ns %s: %s", $realtime, NAME, text);
  endfunction

  always @(posedge clk) begin
    if (!enable) begin
      counted_fall = fall_time;
      counted_rise = rise_time;
      tracking     = 0;
      open_pending = 0;
      last_valid   = 0;
    end else begin

      // closing after a pin falls
      if (fall_time != counted_fall) begin
        counted_fall = fall_time;
        tracking     = 1;
        edges        = 0;
        open_pending = 0;
      end
      if (tracking) begin
        edges++;
        if (edges > CLOSE_EDGES && block_side && (closing || edges == CLOSE_EDGES + 1))
          report($sformatf("still open %0d edges after a reset pin fell", edges - 1));
        if (!closing && edges > CLOSE_EDGES)
          tracking = 0;
      end

      // opening after the pins rise
      if (!closing && rise_time != counted_rise) begin
        counted_rise = rise_time;
        open_pending = !BLOCK_VALID;
      end
      if (open_pending) begin
        if (ready)
          open_pending = 0;
        else if (last_edge > rise_time + OPEN_NS + 0.001) begin
          if (valid)
            report($sformatf("not open %0.1f ns after the reset pins rose", last_edge - rise_time));
          open_pending = 0;
        end
      end

      // the block holds an offered beat unless a reset closes the port
      if (BLOCK_VALID && last_valid && !last_ready && !closing && $realtime - rise_time > 60.0) begin
        if (!valid)
          report("tvalid withdrawn while tready was low");
        else if (data !== last_data)
          report("beat changed while tready was low");
      end

      last_valid = valid;
      last_ready = ready;
      last_data  = data;
    end
    last_edge = $realtime;
  end

endmodule
