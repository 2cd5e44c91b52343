// ------------------------------------------------------------------------------
// hyalite_rmw_tb.sv
// Self-checking top-level testbench of the page merger
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module hyalite_rmw_tb;

  import ldpc_code_pkg::*;

  // ============================================================================
  // Constants
  // ============================================================================

  localparam int LIBRARY_SIZE   = 80;
  localparam int LLR_BEATS      = 544;
  localparam int PAGE_LLR_BEATS = 4 * LLR_BEATS;
  localparam int PROGRAM_BEATS  = 68;
  localparam int MAX_REQUESTS   = 2048;
  localparam int MAX_OWED       = 8;
  localparam int WORKLOAD_PAGES = 10;
  localparam int PAGE_BUDGET    = 7600;
  localparam int NO_REQUEST     = -1;
  localparam real PAGE_GAP_NS   = 20.0;

  localparam int STATUS_OK            = 0;
  localparam int STATUS_UNCORRECTABLE = 1;
  localparam int STATUS_MALFORMED     = 2;
  localparam int STATUS_NO_LLR        = 3;
  localparam int STATUS_LLR_ABORT     = 4;

  localparam int STATE_NEW         = 0;
  localparam int STATE_OUTSTANDING = 1;
  localparam int STATE_DONE        = 2;
  localparam int STATE_WIPED       = 3;
  localparam int STATE_DROPPED     = 4;

  localparam real FAB_HALF  = 0.625;
  localparam real LLR_HALF  = 1.25;
  localparam real SCAN_HALF = 5.0;

  // ============================================================================
  // Ports of the block
  // ============================================================================

  logic         clk_core   = 1'b0;
  logic         clk_fab    = 1'b0;
  logic         clk_llr    = 1'b0;
  logic         clk_scan   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n  = 1'b0;
  logic         rst_llr_n  = 1'b0;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  logic [255:0] fab_in_tdata  = '0;
  logic         fab_in_tuser  = 1'b0;
  logic         fab_in_tlast  = 1'b0;
  logic         fab_in_tvalid = 1'b0;
  logic         fab_in_tready;

  logic [31:0]  cpl_tdata;
  logic         cpl_tvalid;
  logic         cpl_tready = 1'b0;

  logic [47:0]  llr_tdata  = '0;
  logic [18:0]  llr_tuser  = '0;
  logic         llr_tlast  = 1'b0;
  logic         llr_tvalid = 1'b0;
  logic         llr_tready;

  logic [127:0] prg_tdata;
  logic [17:0]  prg_tuser;
  logic         prg_tlast;
  logic         prg_tvalid;
  logic         prg_tready = 1'b0;

  hyalite_rmw dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .clk_llr       (clk_llr),
    .rst_llr_n     (rst_llr_n),
    .clk_scan      (clk_scan),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fab_in_tdata  (fab_in_tdata),
    .fab_in_tuser  (fab_in_tuser),
    .fab_in_tlast  (fab_in_tlast),
    .fab_in_tvalid (fab_in_tvalid),
    .fab_in_tready (fab_in_tready),
    .cpl_tdata     (cpl_tdata),
    .cpl_tvalid    (cpl_tvalid),
    .cpl_tready    (cpl_tready),
    .llr_tdata     (llr_tdata),
    .llr_tuser     (llr_tuser),
    .llr_tlast     (llr_tlast),
    .llr_tvalid    (llr_tvalid),
    .llr_tready    (llr_tready),
    .prg_tdata     (prg_tdata),
    .prg_tuser     (prg_tuser),
    .prg_tlast     (prg_tlast),
    .prg_tvalid    (prg_tvalid),
    .prg_tready    (prg_tready)
  );

  // ============================================================================
  // Clocks
  // ============================================================================

  // The first edges are offset so that no two clocks ever share an edge. At the
  // nominal periods every edge falls on a 5 ps grid, and every reset edge of
  // the testbench is placed off it.

  real core_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    #0.3;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.71;
    forever begin
      clk_fab = 1'b1;
      #(FAB_HALF);
      clk_fab = 1'b0;
      #(FAB_HALF);
    end
  end

  initial begin
    #1.13;
    forever begin
      clk_llr = 1'b1;
      #(LLR_HALF);
      clk_llr = 1'b0;
      #(LLR_HALF);
    end
  end

  initial begin
    #2.9;
    forever begin
      clk_scan = 1'b1;
      #(SCAN_HALF);
      clk_scan = 1'b0;
      #(SCAN_HALF);
    end
  end

  // ============================================================================
  // Run control and error reporting
  // ============================================================================

  string test_name     = "workload";
  int    seed          = 1;
  bit    inject_error  = 1'b0;
  bit    inject_done   = 1'b0;
  bit    verbose       = 1'b0;
  bit    monitors_on   = 1'b0;
  int    errors        = 0;
  real   watchdog_ns   = 0.0;

  int    fab_check_errors;
  int    cpl_check_errors;
  int    llr_check_errors;
  int    prg_check_errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors == 1000) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    if (verbose)
      $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // ============================================================================
  // Random numbers
  // ============================================================================

  // Each process keeps its own xorshift state, so a change in one stream of
  // random choices leaves the others as they were.

  int unsigned script_random = 32'h1;
  int unsigned fab_random    = 32'h2;
  int unsigned cpl_random    = 32'h3;
  int unsigned prg_random    = 32'h4;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random(script_random) % limit);
  endfunction

  function automatic logic [63:0] random_bits64();
    return {next_random(script_random), next_random(script_random)};
  endfunction

  function automatic logic [63:0] random_mask();
    case (random_below(8))
      0:       return '0;
      1:       return '1;
      2:       return random_bits64();
      default: return random_bits64() & random_bits64() & random_bits64();
    endcase
  endfunction

  function automatic logic [63:0] mask_with_lines(int count);
    logic [63:0] mask;
    mask = '0;
    while ($countones(mask) < count)
      mask[random_below(64)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // ============================================================================
  // Codeword library
  // ============================================================================

  logic [47:0]  llr_library    [LIBRARY_SIZE * LLR_BEATS];
  logic [127:0] data_library   [LIBRARY_SIZE * 64];
  logic [127:0] parity_library [LIBRARY_SIZE * 4];
  logic [15:0]  iter_library   [LIBRARY_SIZE];

  function automatic int iterations_of(int index, int offset);
    return int'(iter_library[index][4 * offset +: 4]);
  endfunction

  function automatic int pick_codeword(int iterations, int offset);
    int candidates[$];
    for (int i = 0; i < LIBRARY_SIZE; i++)
      if (iterations_of(i, offset) == iterations)
        candidates.push_back(i);
    if (candidates.size() == 0) begin
      fail($sformatf("library has no codeword of %0d iterations at offset %0d", iterations, offset));
      return 0;
    end
    return candidates[random_below(candidates.size())];
  endfunction

  // ============================================================================
  // Parity-check matrix
  // ============================================================================

  logic [63:0] check_columns [136];

  function automatic logic [63:0] rotate(logic [63:0] value, int shift);
    if (shift == 0)
      return value;
    return (value >> shift) | (value << (64 - shift));
  endfunction

  // Returns 0 when check_columns holds a codeword with the free parity bit at 0.
  function automatic int code_violations();
    logic [63:0] syndrome [8];
    int          layer;
    int          shift;
    int          count;
    for (int l = 0; l < 8; l++)
      syndrome[l] = '0;
    for (int c = 0; c < 136; c++)
      for (int k = 0; k < 4; k++) begin
        layer = int'(COLUMN_LAYER[(c * 4 + k) * 3 +: 3]);
        shift = int'(COLUMN_SHIFT[(c * 4 + k) * 6 +: 6]);
        syndrome[layer] ^= rotate(check_columns[c], shift);
      end
    count = 0;
    for (int l = 0; l < 8; l++)
      count += $countones(syndrome[l]);
    if (check_columns[128 + FREE_PARITY_BIT / 64][FREE_PARITY_BIT % 64])
      count++;
    return count;
  endfunction

  task automatic load_library();
    int bad;
    $readmemh("tests/cases/codewords.llr.hex", llr_library);
    $readmemh("tests/cases/codewords.data.hex", data_library);
    $readmemh("tests/cases/codewords.parity.hex", parity_library);
    $readmemh("tests/cases/codewords.iter.hex", iter_library);

    // library self-check
    bad = 0;
    for (int i = 0; i < LIBRARY_SIZE; i++) begin
      for (int w = 0; w < 64; w++) begin
        check_columns[2 * w]     = data_library[i * 64 + w][63:0];
        check_columns[2 * w + 1] = data_library[i * 64 + w][127:64];
      end
      for (int q = 0; q < 4; q++) begin
        check_columns[128 + 2 * q] = parity_library[i * 4 + q][63:0];
        check_columns[129 + 2 * q] = parity_library[i * 4 + q][127:64];
      end
      if (code_violations() != 0)
        bad++;
    end
    if (bad != 0)
      fail($sformatf("%0d library codewords fail the parity check of ldpc_code_pkg", bad));
  endtask

  // ============================================================================
  // Requests
  // ============================================================================

  int          request_count = 0;
  logic [15:0] tag_next      = 16'h0;

  logic [15:0] req_tag              [MAX_REQUESTS];
  logic [63:0] req_mask             [MAX_REQUESTS];
  int          req_lib              [MAX_REQUESTS][4];
  int          req_content          [MAX_REQUESTS];
  int          req_override         [MAX_REQUESTS];
  int          req_extra            [MAX_REQUESTS];
  int          req_state            [MAX_REQUESTS];
  int          req_epoch            [MAX_REQUESTS];
  int          req_order            [MAX_REQUESTS];
  int          req_cap              [MAX_REQUESTS];
  int          req_offset           [MAX_REQUESTS];
  int          req_allowed          [MAX_REQUESTS];
  int          req_iterations       [MAX_REQUESTS];
  int          req_status           [MAX_REQUESTS];
  bit          req_page_started     [MAX_REQUESTS];
  bit          req_program_started  [MAX_REQUESTS];
  bit          req_program_done     [MAX_REQUESTS];
  bit          req_lookalike        [MAX_REQUESTS];
  realtime     req_accept_time      [MAX_REQUESTS];
  realtime     req_page_time        [MAX_REQUESTS];
  realtime     req_page_end         [MAX_REQUESTS];
  realtime     req_program_time     [MAX_REQUESTS];
  realtime     req_completion_time  [MAX_REQUESTS];

  // bench model of the configuration in force at fab_in
  int cfg_cap    = 8;
  int cfg_offset = 1;

  // owed-credit bookkeeping since the last request-state reset
  int epoch              = 0;
  int epoch_accepts      = 0;
  int epoch_last_started = -1;

  int outstanding_count  = 0;
  int completion_count   = 0;
  int pages_programmed   = 0;
  int packets_sent       = 0;

  int program_queue    [$];
  int programmed_queue [$];
  int lost_requests    [$];
  int resent           [$];

  function automatic logic [15:0] fresh_tag();
    logic [15:0] tag;
    tag      = tag_next;
    tag_next = tag_next + 16'h0101;
    return tag;
  endfunction

  function automatic int new_request(logic [15:0] tag, logic [63:0] mask, int lib0, int lib1, int lib2, int lib3);
    int r;
    r = request_count;
    if (r >= MAX_REQUESTS) begin
      $display("BENCH FAIL (request table full)");
      $finish;
    end
    request_count++;
    req_tag[r]             = tag;
    req_mask[r]            = mask;
    req_lib[r][0]          = lib0;
    req_lib[r][1]          = lib1;
    req_lib[r][2]          = lib2;
    req_lib[r][3]          = lib3;
    req_content[r]         = r;
    req_override[r]        = 0;
    req_extra[r]           = 0;
    req_state[r]           = STATE_NEW;
    req_epoch[r]           = -1;
    req_order[r]           = -1;
    req_cap[r]             = 0;
    req_offset[r]          = 0;
    req_allowed[r]         = 0;
    req_iterations[r]      = 0;
    req_status[r]          = -1;
    req_page_started[r]    = 1'b0;
    req_program_started[r] = 1'b0;
    req_program_done[r]    = 1'b0;
    req_lookalike[r]       = 1'b0;
    req_accept_time[r]     = 0.0;
    req_page_time[r]       = 0.0;
    req_page_end[r]        = 0.0;
    req_program_time[r]    = 0.0;
    req_completion_time[r] = 0.0;
    return r;
  endfunction

  // Codewords are chosen by their iterations at offset 1 (0 for never).
  function automatic int make_request(int it0, int it1, int it2, int it3, logic [63:0] mask);
    return new_request(fresh_tag(), mask, pick_codeword(it0, 1), pick_codeword(it1, 1),
                       pick_codeword(it2, 1), pick_codeword(it3, 1));
  endfunction

  function automatic int clone_request(int r);
    int c;
    c = new_request(req_tag[r], req_mask[r], req_lib[r][0], req_lib[r][1], req_lib[r][2], req_lib[r][3]);
    req_content[c]   = req_content[r];
    req_lookalike[c] = req_lookalike[r];
    return c;
  endfunction

  function automatic int status_bit(int status);
    return 1 << status;
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_OK:            return "OK";
      STATUS_UNCORRECTABLE: return "UNCORRECTABLE";
      STATUS_MALFORMED:     return "MALFORMED";
      STATUS_NO_LLR:        return "NO_LLR";
      STATUS_LLR_ABORT:     return "LLR_ABORT";
      default:              return $sformatf("code %0d", status);
    endcase
  endfunction

  function automatic void remove_from(ref int queue[$], input int r);
    for (int i = 0; i < queue.size(); i++)
      if (queue[i] == r) begin
        queue.delete(i);
        return;
      end
  endfunction

  function automatic int decode_outcome(int r);
    int worst;
    int taken;
    bit failed;
    worst  = 0;
    failed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      taken = iterations_of(req_lib[r][k], req_offset[r]);
      if (taken == 0 || taken > req_cap[r])
        failed = 1'b1;
      else if (taken > worst)
        worst = taken;
    end
    req_iterations[r] = worst;
    return failed ? STATUS_UNCORRECTABLE : STATUS_OK;
  endfunction

  // Replaces the expected outcome, before or after the header is accepted.
  function automatic void expect_status(int r, int allowed);
    req_override[r] = allowed;
    if (req_state[r] == STATE_OUTSTANDING) begin
      req_allowed[r] = allowed;
      if ((allowed & status_bit(STATUS_OK)) == 0)
        remove_from(program_queue, r);
    end
  endfunction

  function automatic void request_accepted(int r);
    int outcome;
    if (req_state[r] != STATE_NEW) begin
      fail($sformatf("request %0d accepted twice", r));
      return;
    end
    if (epoch_accepts - (epoch_last_started + 1) >= MAX_OWED)
      fail($sformatf("header of tag %h accepted while eight requests were owed", req_tag[r]));
    req_state[r]       = STATE_OUTSTANDING;
    req_epoch[r]       = epoch;
    req_order[r]       = epoch_accepts;
    req_accept_time[r] = $realtime;
    req_cap[r]         = cfg_cap;
    req_offset[r]      = cfg_offset;
    epoch_accepts++;
    outstanding_count++;

    outcome = decode_outcome(r);
    if (req_override[r] != 0)
      req_allowed[r] = req_override[r];
    else
      req_allowed[r] = status_bit(outcome) | req_extra[r];
    if ((req_allowed[r] & status_bit(STATUS_OK)) != 0)
      program_queue.push_back(r);
    note($sformatf("request %0d tag %h accepted, cap %0d offset %0d", r, req_tag[r], cfg_cap, cfg_offset));
  endfunction

  // ============================================================================
  // Fabric stream source
  // ============================================================================

  typedef struct packed {
    logic [255:0] data;
    logic         user;
    logic         last;
    logic         final_beat;
    int           request;
  } fab_beat_t;

  int        fab_cycles         = 0;
  fab_beat_t fab_queue [$];
  fab_beat_t fab_current;
  bit        fab_abort          = 1'b0;
  int        fab_gap_percent    = 0;
  int        fab_beats_accepted = 0;

  function automatic logic [127:0] dirty_word(int content, int line, int word);
    logic [127:0] value;
    for (int part = 0; part < 4; part++)
      value[32 * part +: 32] = mix32(32'(seed) * 32'h9e3779b9 ^ 32'(content) * 32'h85ebca6b
                                     ^ 32'((line * 4 + word) * 4 + part) * 32'hc2b2ae35);
    return value;
  endfunction

  // A look-alike request carries 8'h01 in the low byte of every dirty beat,
  // so a beat taken outside its packet would parse as a merge header.
  function automatic logic [127:0] dirty_value(int r, int line, int word);
    logic [127:0] value;
    value = dirty_word(req_content[r], line, word);
    if (req_lookalike[r] && word % 2 == 0)
      value[7:0] = 8'h01;
    return value;
  endfunction

  function automatic logic [255:0] junk256();
    logic [255:0] value;
    for (int part = 0; part < 8; part++)
      value[32 * part +: 32] = next_random(script_random);
    return value;
  endfunction

  function automatic void drop_beat(fab_beat_t beat);
    if (beat.request != NO_REQUEST && req_state[beat.request] == STATE_NEW) begin
      req_state[beat.request] = STATE_DROPPED;
      lost_requests.push_back(beat.request);
    end
  endfunction

  function automatic void fab_accepted(fab_beat_t beat);
    fab_beats_accepted++;
    if (beat.user && beat.data[7:0] == 8'h02 && beat.last && beat.data[35:32] != 4'd0) begin
      cfg_cap    = int'(beat.data[35:32]);
      cfg_offset = int'(beat.data[41:40]);
    end
    if (beat.user && beat.data[7:0] == 8'h01 && beat.request != NO_REQUEST)
      request_accepted(beat.request);
    if (beat.final_beat && beat.request != NO_REQUEST)
      packets_sent++;
  endfunction

  always @(posedge clk_fab) begin
    bit busy;
    fab_cycles++;
    busy = fab_in_tvalid;
    if (fab_in_tvalid && fab_in_tready) begin
      fab_accepted(fab_current);
      busy = 1'b0;
    end
    if (fab_abort) begin
      fab_abort = 1'b0;
      if (busy)
        drop_beat(fab_current);
      foreach (fab_queue[i])
        drop_beat(fab_queue[i]);
      fab_queue.delete();
      busy = 1'b0;
    end
    if (!busy) begin
      if (fab_queue.size() > 0 && (fab_gap_percent == 0 || next_random(fab_random) % 100 >= fab_gap_percent)) begin
        fab_current = fab_queue.pop_front();
        fab_in_tdata  <= fab_current.data;
        fab_in_tuser  <= fab_current.user;
        fab_in_tlast  <= fab_current.last;
        fab_in_tvalid <= 1'b1;
      end else begin
        fab_in_tvalid <= 1'b0;
      end
    end
  end

  // A negative line_beats sends the beats that the mask asks for. Other
  // counts, or with_tlast at 0, shape a malformed packet.
  function automatic void push_request_shaped(int r, int line_beats, bit with_tlast);
    fab_beat_t   beats [$];
    fab_beat_t   beat;
    logic [63:0] mask;
    int          count;

    mask  = req_mask[r];
    count = (line_beats < 0) ? 2 * $countones(mask) : line_beats;

    // header with junk in every unlisted bit
    beat              = '0;
    beat.data         = junk256();
    beat.data[7:0]    = 8'h01;
    beat.data[31:16]  = req_tag[r];
    beat.data[127:64] = mask;
    beat.user         = 1'b1;
    beat.request      = r;
    beats.push_back(beat);

    // dirty lines in ascending order
    for (int line = 0; line < 64 && beats.size() <= count; line++)
      if (mask[line])
        for (int half = 0; half < 2; half++)
          if (beats.size() <= count) begin
            beat         = '0;
            beat.data    = {dirty_value(r, line, 2 * half + 1), dirty_value(r, line, 2 * half)};
            beat.request = r;
            beats.push_back(beat);
          end
    while (beats.size() <= count) begin
      beat         = '0;
      beat.data    = junk256();
      beat.request = r;
      beats.push_back(beat);
    end

    beats[beats.size() - 1].last       = with_tlast;
    beats[beats.size() - 1].final_beat = 1'b1;
    foreach (beats[i])
      fab_queue.push_back(beats[i]);
  endfunction

  function automatic void push_request(int r);
    push_request_shaped(r, -1, 1'b1);
  endfunction

  function automatic void push_config_shaped(int cap, int offset, int extra_beats, logic [7:0] kind,
                                             bit with_tlast);
    fab_beat_t beat;
    beat              = '0;
    beat.data         = junk256();
    beat.data[7:0]    = kind;
    beat.data[35:32]  = 4'(cap);
    beat.data[41:40]  = 2'(offset);
    beat.user         = 1'b1;
    beat.last         = (extra_beats == 0) && with_tlast;
    beat.final_beat   = (extra_beats == 0);
    beat.request      = NO_REQUEST;
    fab_queue.push_back(beat);
    for (int i = 0; i < extra_beats; i++) begin
      beat            = '0;
      beat.data       = junk256();
      beat.final_beat = (i == extra_beats - 1);
      beat.last       = beat.final_beat && with_tlast;
      beat.request    = NO_REQUEST;
      fab_queue.push_back(beat);
    end
  endfunction

  function automatic void push_config(int cap, int offset);
    push_config_shaped(cap, offset, 0, 8'h02, 1'b1);
  endfunction

  // Beats with fab_in_tuser clear outside any packet, the last with tlast.
  function automatic void push_stray_beats(int count);
    fab_beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat         = '0;
      beat.data    = junk256();
      beat.last    = (i == count - 1);
      beat.request = NO_REQUEST;
      fab_queue.push_back(beat);
    end
  endfunction

  // ============================================================================
  // LLR stream source
  // ============================================================================

  typedef struct packed {
    int              request;
    logic [15:0]     tag;
    logic [3:0][7:0] lib;
    int              beats;
    int              delay_ps;
    logic            first_tlast;
  } llr_page_t;

  llr_page_t llr_queue [$];
  llr_page_t llr_page;
  bit        llr_active      = 1'b0;
  bit        llr_started     = 1'b0;
  int        llr_index       = 0;
  bit        llr_cancel      = 1'b0;
  bit        llr_restart     = 1'b0;
  bit        llr_drop        = 1'b0;
  realtime   llr_accept_time = 0.0;

  function automatic void push_raw_page(int r, logic [15:0] tag, int lib0, int lib1, int lib2, int lib3,
                                        int beats, real delay_ns);
    llr_page_t page;
    page.request  = r;
    page.tag      = tag;
    page.lib[0]   = 8'(lib0);
    page.lib[1]   = 8'(lib1);
    page.lib[2]   = 8'(lib2);
    page.lib[3]   = 8'(lib3);
    page.beats       = beats;
    page.delay_ps    = int'(delay_ns * 1000.0);
    page.first_tlast = 1'b0;
    llr_queue.push_back(page);
  endfunction

  function automatic void push_page(int r, real delay_ns);
    push_raw_page(r, req_tag[r], req_lib[r][0], req_lib[r][1], req_lib[r][2], req_lib[r][3],
                  PAGE_LLR_BEATS, delay_ns);
  endfunction

  // A page starts at least PAGE_GAP_NS after its header was accepted.
  function automatic bit llr_may_start(llr_page_t page);
    real delay_ns;
    if (page.request == NO_REQUEST)
      return 1'b1;
    if (req_state[page.request] != STATE_OUTSTANDING && req_state[page.request] != STATE_DONE)
      return 1'b0;
    delay_ns = page.delay_ps / 1000.0;
    if (delay_ns < PAGE_GAP_NS)
      delay_ns = PAGE_GAP_NS;
    return $realtime >= req_accept_time[page.request] + delay_ns;
  endfunction

  // Older requests may be judged lost as soon as a page start is offered, even
  // while llr_tready holds it, so the credit bound counts offered pages.
  function automatic void llr_page_offered(int r);
    if (req_epoch[r] == epoch && req_order[r] > epoch_last_started)
      epoch_last_started = req_order[r];
  endfunction

  function automatic void llr_accepted();
    llr_accept_time = $realtime;
    if (llr_index == 0) begin
      llr_started = 1'b1;
      if (llr_page.request != NO_REQUEST) begin
        req_page_started[llr_page.request] = 1'b1;
        req_page_time[llr_page.request]    = $realtime;
      end
    end
    llr_index++;
    if (llr_index >= llr_page.beats) begin
      llr_active = 1'b0;
      if (llr_page.request != NO_REQUEST)
        req_page_end[llr_page.request] = $realtime;
    end
  endfunction

  always @(posedge clk_llr) begin
    bit busy;
    int codeword;
    int beat;
    busy = llr_tvalid;
    if (llr_tvalid && llr_tready) begin
      llr_accepted();
      busy = 1'b0;
    end

    // the NAND path after a reset
    if (llr_cancel) begin
      llr_cancel = 1'b0;
      if (llr_active && !llr_started) begin
        llr_active = 1'b0;
        busy       = 1'b0;
      end
    end
    if (llr_restart) begin
      llr_restart = 1'b0;
      if (llr_active) begin
        llr_index   = 0;
        llr_started = 1'b0;
        busy        = 1'b0;
      end
    end
    if (llr_drop) begin
      llr_drop   = 1'b0;
      llr_active = 1'b0;
      busy       = 1'b0;
    end

    if (!busy) begin
      if (!llr_active && llr_queue.size() > 0 && llr_may_start(llr_queue[0])) begin
        llr_page    = llr_queue.pop_front();
        llr_active  = 1'b1;
        llr_started = 1'b0;
        llr_index   = 0;
        if (llr_page.request != NO_REQUEST && req_epoch[llr_page.request] != epoch)
          fail($sformatf("LLR source started a page of tag %h, accepted before the last core or fabric reset",
                         llr_page.tag));
        if (llr_page.request != NO_REQUEST)
          llr_page_offered(llr_page.request);
      end
      if (llr_active) begin
        codeword = llr_index / LLR_BEATS;
        beat     = llr_index % LLR_BEATS;
        llr_tdata  <= llr_library[int'(llr_page.lib[codeword]) * LLR_BEATS + beat];
        llr_tuser  <= {beat == 0, 2'(codeword), llr_page.tag};
        llr_tlast  <= (beat == LLR_BEATS - 1) || (llr_index == 0 && llr_page.first_tlast);
        llr_tvalid <= 1'b1;
      end else begin
        llr_tvalid <= 1'b0;
      end
    end
  end

  // ============================================================================
  // Completion sink
  // ============================================================================

  int cpl_ready_percent = 100;
  bit cpl_hold          = 1'b0;

  always @(posedge clk_fab) begin
    if (cpl_hold)
      cpl_tready <= 1'b0;
    else if (cpl_ready_percent >= 100)
      cpl_tready <= 1'b1;
    else
      cpl_tready <= (next_random(cpl_random) % 100) < cpl_ready_percent;
  end

  function automatic void completion_seen(logic [31:0] data);
    logic [15:0] tag;
    int          status;
    int          iterations;
    int          expected;
    int          r;

    tag        = data[15:0];
    status     = int'(data[18:16]);
    iterations = int'(data[23:20]);
    completion_count++;

    if (data[19] || data[31:24] != 8'd0)
      fail($sformatf("completion %h has reserved bits set", data));

    // the oldest outstanding request with this tag
    r = NO_REQUEST;
    for (int i = 0; i < request_count; i++)
      if (req_state[i] == STATE_OUTSTANDING && req_tag[i] == tag)
        if (r == NO_REQUEST || req_order[i] < req_order[r])
          r = i;
    if (r == NO_REQUEST) begin
      fail($sformatf("completion %h (tag %h, %s) matches no outstanding request", data, tag, status_name(status)));
      return;
    end

    req_state[r]           = STATE_DONE;
    req_status[r]          = status;
    req_completion_time[r] = $realtime;
    outstanding_count--;
    note($sformatf("completion tag %h %s iterations %0d (request %0d)", tag, status_name(status), iterations, r));

    if ((req_allowed[r] & status_bit(status)) == 0) begin
      fail($sformatf("tag %h completed %s, expected mask %b", tag, status_name(status), req_allowed[r][4:0]));
    end else begin
      case (status)
        STATUS_OK:            expected = req_iterations[r];
        STATUS_UNCORRECTABLE: expected = req_cap[r];
        default:              expected = 0;
      endcase
      if (iterations != expected)
        fail($sformatf("tag %h completed %s with iterations %0d, expected %0d", tag, status_name(status),
                       iterations, expected));
    end

    if (status == STATUS_OK) begin
      if (!req_program_done[r])
        fail($sformatf("tag %h completed OK before its page was programmed", tag));
      else if (programmed_queue.size() == 0 || programmed_queue[0] != r)
        fail($sformatf("tag %h completed OK out of the order in which pages were programmed", tag));
      remove_from(programmed_queue, r);
    end else begin
      if (req_program_started[r])
        fail($sformatf("tag %h completed %s but its page was programmed", tag, status_name(status)));
      remove_from(program_queue, r);
    end
  endfunction

  always @(posedge clk_fab)
    if (monitors_on && cpl_tvalid && cpl_tready)
      completion_seen(cpl_tdata);

  // ============================================================================
  // Program sink
  // ============================================================================

  int prg_ready_percent = 100;
  bit prg_hold          = 1'b0;

  always @(posedge clk_core) begin
    if (prg_hold)
      prg_tready <= 1'b0;
    else if (prg_ready_percent >= 100)
      prg_tready <= 1'b1;
    else
      prg_tready <= (next_random(prg_random) % 100) < prg_ready_percent;
  end

  int          prg_request  = NO_REQUEST;
  int          prg_codeword = 0;
  int          prg_beat     = 0;
  bit          prg_reported = 1'b0;
  logic [63:0] prg_columns [136];

  function automatic logic [127:0] expected_word(int r, int codeword, int beat);
    int line;
    line = 16 * codeword + beat / 4;
    if (req_mask[r][line])
      return dirty_value(r, line, beat % 4);
    return data_library[req_lib[r][codeword] * 64 + beat];
  endfunction

  function automatic void start_program_page(logic [15:0] tag, int codeword);
    int head;
    prg_request = NO_REQUEST;
    if (codeword != 0)
      fail($sformatf("page of tag %h starts with codeword %0d", tag, codeword));

    // a head that may end without a program is passed over when another tag comes
    while (program_queue.size() > 0) begin
      head = program_queue[0];
      if (req_tag[head] == tag || req_allowed[head] == status_bit(STATUS_OK))
        break;
      void'(program_queue.pop_front());
    end

    if (program_queue.size() == 0 || req_tag[program_queue[0]] != tag) begin
      fail($sformatf("program page of tag %h was not expected next", tag));
      return;
    end
    prg_request = program_queue.pop_front();
    req_program_started[prg_request] = 1'b1;
  endfunction

  function automatic void finish_program_codeword();
    int          r;
    logic [15:0] clean;
    r = prg_request;
    if (r == NO_REQUEST)
      return;
    for (int c = 0; c < 136; c++)
      check_columns[c] = prg_columns[c];
    if (code_violations() != 0)
      fail($sformatf("tag %h codeword %0d fails the parity check", req_tag[r], prg_codeword));
    clean = req_mask[r][16 * prg_codeword +: 16];
    if (clean == 16'd0)
      for (int q = 0; q < 4; q++)
        if ({prg_columns[129 + 2 * q], prg_columns[128 + 2 * q]} != parity_library[req_lib[r][prg_codeword] * 4 + q])
          fail($sformatf("tag %h codeword %0d parity beat %0d differs from the library", req_tag[r],
                         prg_codeword, 64 + q));
  endfunction

  function automatic void finish_program_page();
    int r;
    r = prg_request;
    prg_request = NO_REQUEST;
    if (r == NO_REQUEST)
      return;
    req_program_done[r] = 1'b1;
    req_program_time[r] = $realtime;
    programmed_queue.push_back(r);
    pages_programmed++;
    note($sformatf("page of tag %h programmed (request %0d)", req_tag[r], r));
  endfunction

  function automatic void program_beat(logic [127:0] data, logic [17:0] user, logic last);
    logic [15:0]  tag;
    int           codeword;
    logic [127:0] expected;

    tag      = user[15:0];
    codeword = int'(user[17:16]);
    if (prg_beat == 0 && prg_codeword == 0)
      start_program_page(tag, codeword);
    if (prg_beat == 0)
      prg_reported = 1'b0;

    if (!prg_reported) begin
      if (codeword != prg_codeword) begin
        fail($sformatf("program beat %0d carries codeword %0d, expected %0d", prg_beat, codeword, prg_codeword));
        prg_reported = 1'b1;
      end else if (prg_request != NO_REQUEST && tag != req_tag[prg_request]) begin
        fail($sformatf("program beat carries tag %h inside the page of tag %h", tag, req_tag[prg_request]));
        prg_reported = 1'b1;
      end else if (last != (prg_beat == PROGRAM_BEATS - 1)) begin
        fail($sformatf("prg_tlast is %0d on beat %0d of tag %h codeword %0d", last, prg_beat, tag, codeword));
        prg_reported = 1'b1;
      end
    end

    prg_columns[2 * prg_beat]     = data[63:0];
    prg_columns[2 * prg_beat + 1] = data[127:64];
    if (prg_request != NO_REQUEST && prg_beat < 64) begin
      expected = expected_word(prg_request, prg_codeword, prg_beat);
      if (inject_error && !inject_done) begin
        expected[0] = !expected[0];
        inject_done = 1'b1;
      end
      if (data != expected && !prg_reported) begin
        fail($sformatf("tag %h codeword %0d beat %0d is %h, expected %h", tag, prg_codeword, prg_beat,
                       data, expected));
        prg_reported = 1'b1;
      end
    end

    prg_beat++;
    if (last || prg_beat == PROGRAM_BEATS) begin
      if (prg_beat == PROGRAM_BEATS)
        finish_program_codeword();
      prg_beat = 0;
      prg_codeword++;
      if (prg_codeword == 4) begin
        finish_program_page();
        prg_codeword = 0;
      end
    end
  endfunction

  always @(posedge clk_core)
    if (monitors_on && prg_tvalid && prg_tready)
      program_beat(prg_tdata, prg_tuser, prg_tlast);

  // ============================================================================
  // Port rules
  // ============================================================================

  hyalite_port_check #(.NAME("fab_in"), .WIDTH(258), .BLOCK_VALID(0), .LLR_CLOSES(0)) u_fab_check (
    .clk        (clk_fab),
    .enable     (monitors_on),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .rst_llr_n  (rst_llr_n),
    .valid      (fab_in_tvalid),
    .ready      (fab_in_tready),
    .data       ({fab_in_tuser, fab_in_tlast, fab_in_tdata}),
    .errors     (fab_check_errors)
  );

  hyalite_port_check #(.NAME("cpl"), .WIDTH(32), .BLOCK_VALID(1), .LLR_CLOSES(0)) u_cpl_check (
    .clk        (clk_fab),
    .enable     (monitors_on),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .rst_llr_n  (rst_llr_n),
    .valid      (cpl_tvalid),
    .ready      (cpl_tready),
    .data       (cpl_tdata),
    .errors     (cpl_check_errors)
  );

  hyalite_port_check #(.NAME("llr"), .WIDTH(68), .BLOCK_VALID(0), .LLR_CLOSES(1)) u_llr_check (
    .clk        (clk_llr),
    .enable     (monitors_on),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .rst_llr_n  (rst_llr_n),
    .valid      (llr_tvalid),
    .ready      (llr_tready),
    .data       ({llr_tuser, llr_tlast, llr_tdata}),
    .errors     (llr_check_errors)
  );

  hyalite_port_check #(.NAME("prg"), .WIDTH(147), .BLOCK_VALID(1), .LLR_CLOSES(0)) u_prg_check (
    .clk        (clk_core),
    .enable     (monitors_on),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .rst_llr_n  (rst_llr_n),
    .valid      (prg_tvalid),
    .ready      (prg_tready),
    .data       ({prg_tuser, prg_tlast, prg_tdata}),
    .errors     (prg_check_errors)
  );

  // ============================================================================
  // Handshake outputs from flops
  // ============================================================================

  // A handshake output may change only at a rising edge of its own clock. One
  // gated by a reset pin directly would move at the pin's fall, which the
  // testbench always places off the clock-edge grid.
  int edge_errors = 0;

  function automatic bit on_clock_edge(real first_edge, real period);
    real cycles;
    cycles = ($realtime - first_edge) / period;
    return $realtime >= first_edge && (cycles - $floor(cycles + 0.5)) * period < 0.001
        && (cycles - $floor(cycles + 0.5)) * period > -0.001;
  endfunction

  function automatic void edge_report(string name);
    edge_errors++;
    if (edge_errors <= 10)
      $display("ERROR %0.3f ns: %s changed away from a rising edge of its clock", $realtime, name);
  endfunction

  always @(fab_in_tready)
    if (monitors_on && !on_clock_edge(0.71, 2.0 * FAB_HALF))
      edge_report("fab_in_tready");

  always @(cpl_tvalid)
    if (monitors_on && !on_clock_edge(0.71, 2.0 * FAB_HALF))
      edge_report("cpl_tvalid");

  always @(llr_tready)
    if (monitors_on && !on_clock_edge(1.13, 2.0 * LLR_HALF))
      edge_report("llr_tready");

  always @(prg_tvalid)
    if (monitors_on && !on_clock_edge(0.3, core_period))
      edge_report("prg_tvalid");

  // ============================================================================
  // Named checks
  // ============================================================================

  // A named check covers one case of the design review or of the protocol
  // models, and fails on any error seen while it runs.
  string check_name  = "";
  int    check_start = 0;

  function automatic int error_total();
    return errors + fab_check_errors + cpl_check_errors + llr_check_errors + prg_check_errors + edge_errors;
  endfunction

  function automatic void check_begin(string name);
    check_name  = name;
    check_start = error_total();
    note($sformatf("check %s begins", name));
  endfunction

  function automatic void check_end();
    int count;
    count = error_total() - check_start;
    if (count == 0)
      $display("CHECK %s pass", check_name);
    else
      $display("CHECK %s FAIL (%0d errors)", check_name, count);
    check_name = "";
  endfunction

  // ============================================================================
  // Waiting
  // ============================================================================

  task automatic wait_done(int r, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (req_state[r] != STATE_DONE && $realtime < limit)
      @(posedge clk_core);
    if (req_state[r] != STATE_DONE)
      fail($sformatf("tag %h has no completion after %0.0f ns", req_tag[r], timeout_ns));
  endtask

  task automatic wait_accepted(int r, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (req_state[r] == STATE_NEW && $realtime < limit)
      @(posedge clk_core);
    if (req_state[r] == STATE_NEW)
      fail($sformatf("header of tag %h not accepted after %0.0f ns", req_tag[r], timeout_ns));
  endtask

  task automatic wait_programmed(int r, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!req_program_done[r] && $realtime < limit)
      @(posedge clk_core);
    if (!req_program_done[r])
      fail($sformatf("page of tag %h not programmed after %0.0f ns", req_tag[r], timeout_ns));
  endtask

  // Returns once the source has had beat (codeword, beat) of the page of r accepted.
  task automatic wait_llr_position(int r, int codeword, int beat, real timeout_ns);
    realtime limit;
    int      target;
    limit  = $realtime + timeout_ns;
    target = codeword * LLR_BEATS + beat + 1;
    while (!(llr_active && llr_page.request == r && llr_index >= target) && $realtime < limit)
      @(posedge clk_llr);
    if (!(llr_active && llr_page.request == r && llr_index >= target))
      fail($sformatf("LLR page of tag %h did not reach codeword %0d beat %0d", req_tag[r], codeword, beat));
  endtask

  task automatic wait_program_position(int r, int codeword, int beat, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!(prg_request == r && prg_codeword * PROGRAM_BEATS + prg_beat > codeword * PROGRAM_BEATS + beat)
           && $realtime < limit)
      @(posedge clk_core);
    if (prg_request != r)
      fail($sformatf("page of tag %h did not reach program codeword %0d beat %0d", req_tag[r], codeword, beat));
  endtask

  task automatic wait_fab_beats(int count, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (fab_beats_accepted < count && $realtime < limit)
      @(posedge clk_fab);
    if (fab_beats_accepted < count)
      fail($sformatf("fab_in accepted %0d beats of %0d", fab_beats_accepted, count));
  endtask

  function automatic bit bench_idle();
    return fab_queue.size() == 0 && !fab_in_tvalid && llr_queue.size() == 0 && !llr_active
        && outstanding_count == 0 && program_queue.size() == 0 && prg_beat == 0 && prg_codeword == 0;
  endfunction

  task automatic wait_idle(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!bench_idle() && $realtime < limit)
      @(posedge clk_core);
    if (!bench_idle()) begin
      fail($sformatf("not idle after %0.0f ns: %0d fab beats queued, %0d LLR pages queued, %0d requests outstanding, %0d pages owed on prg",
                     timeout_ns, fab_queue.size(), llr_queue.size() + llr_active, outstanding_count,
                     program_queue.size()));
      for (int i = 0; i < request_count; i++)
        if (req_state[i] == STATE_OUTSTANDING)
          $display("  outstanding: request %0d tag %h, page started %0d, programmed %0d", i, req_tag[i],
                   req_page_started[i], req_program_done[i]);
    end
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  // Every request without a completion is lost once the ports have closed.
  function automatic void flush_request_state();
    llr_page_t kept [$];
    for (int i = 0; i < request_count; i++)
      if (req_state[i] == STATE_OUTSTANDING) begin
        req_state[i] = STATE_WIPED;
        outstanding_count--;
        lost_requests.push_back(i);
      end
    foreach (llr_queue[i])
      if (llr_queue[i].request == NO_REQUEST
          || (req_state[llr_queue[i].request] != STATE_WIPED && req_state[llr_queue[i].request] != STATE_DROPPED
              && !(req_state[llr_queue[i].request] == STATE_DONE && req_epoch[llr_queue[i].request] == epoch)))
        kept.push_back(llr_queue[i]);
    llr_queue  = kept;
    llr_cancel = 1'b1;
    program_queue.delete();
    programmed_queue.delete();
    prg_request        = NO_REQUEST;
    prg_codeword       = 0;
    prg_beat           = 0;
    epoch++;
    epoch_accepts      = 0;
    epoch_last_started = -1;
    cfg_cap            = 8;
    cfg_offset         = 1;
  endfunction

  // The pins fall now, and callers place the call off the clock-edge grid. The
  // fabric source shares rst_fab_n and drops its packet in progress with it.
  // Once the ports have closed, a page not yet started is withdrawn after
  // rst_core_n or rst_fab_n, and after rst_llr_n alone the page in progress
  // is sent again from codeword 0.
  task automatic pulse_reset(bit core, bit fab, bit llr, real length_ns);
    note($sformatf("reset pulse core %0d fab %0d llr %0d for %0.1f ns", core, fab, llr, length_ns));
    if (core)
      rst_core_n = 1'b0;
    if (fab)
      rst_fab_n = 1'b0;
    if (llr)
      rst_llr_n = 1'b0;
    if (fab)
      fab_abort = 1'b1;
    #8.0;
    if (core || fab)
      flush_request_state();
    #2.0;
    if (llr && !core && !fab)
      llr_restart = 1'b1;
    #(length_ns - 10.0);
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    rst_llr_n  = 1'b1;
  endtask

  task automatic resend_lost();
    int order [$];
    int c;
    order = lost_requests;
    order.sort();
    lost_requests.delete();
    resent.delete();
    foreach (order[i]) begin
      c = clone_request(order[i]);
      push_request(c);
      push_page(c, 0.0);
      resent.push_back(c);
    end
  endtask

  function automatic int resent_with_tag(logic [15:0] tag);
    foreach (resent[i])
      if (req_tag[resent[i]] == tag)
        return resent[i];
    fail($sformatf("no resent request with tag %h", tag));
    return 0;
  endfunction

  task automatic power_on(real length_ns);
    rst_core_n = 1'b0;
    rst_fab_n  = 1'b0;
    rst_llr_n  = 1'b0;
    #(length_ns + 0.002);
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    rst_llr_n  = 1'b1;
    #100.0;
    monitors_on = 1'b1;
  endtask

  // ============================================================================
  // Workload
  // ============================================================================

  // W and T come from the steady state, where every page waits for the
  // decoder and all timing is in whole frames of 2W. A page of 4-iteration
  // codewords takes 16 frames of 2W more than one of 3-iteration codewords. A
  // lone page is shifted by its arrival phase against the frame (up to 2W),
  // which the latency of isolated pages cannot separate from W.
  task automatic run_workload();
    int  pages [$];
    real interval [$];
    real slower;
    bit  steady;
    int  window_cycles;
    int  page_cycles;
    int  turnover_cycles;

    // back-to-back pages of three, then four iterations
    for (int i = 0; i < WORKLOAD_PAGES + 4; i++) begin
      if (i < WORKLOAD_PAGES)
        pages.push_back(make_request(3, 3, 3, 3, random_mask()));
      else
        pages.push_back(make_request(4, 4, 4, 4, random_mask()));
      push_request(pages[i]);
      push_page(pages[i], 0.0);
    end
    wait_idle((WORKLOAD_PAGES + 4) * 12000.0);

    steady = 1'b1;
    foreach (pages[i])
      steady &= req_program_done[pages[i]];
    if (!steady) begin
      fail("not every workload page was programmed");
      return;
    end
    for (int i = 1; i < pages.size(); i++) begin
      interval.push_back((req_program_time[pages[i]] - req_program_time[pages[i - 1]]) / core_period);
      $display("page %0d ends %0.0f cycles after page %0d", i, interval[i - 1], i - 1);
    end

    // steady state from the fifth page on
    page_cycles = 0;
    for (int i = 4; i < WORKLOAD_PAGES - 1; i++)
      page_cycles += int'(interval[i]);
    page_cycles     = page_cycles / (WORKLOAD_PAGES - 5);
    slower          = (interval[WORKLOAD_PAGES + 1] + interval[WORKLOAD_PAGES + 2]) / 2.0;
    window_cycles   = int'((slower - page_cycles) / 32.0);
    turnover_cycles = page_cycles / 2 - 48 * window_cycles;
    $display("FIGURE page_cycles %0d", page_cycles);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE turnover_cycles %0d", turnover_cycles);
    if (page_cycles > PAGE_BUDGET)
      fail($sformatf("steady state takes %0d cycles a page, more than %0d", page_cycles, PAGE_BUDGET));
  endtask

  // ============================================================================
  // Mixed iterations and program stalls
  // ============================================================================

  task automatic run_stalls();
    int pages [$];

    cpl_ready_percent = 50;
    pages.push_back(make_request(3, 3, 3, 5, random_mask()));
    pages.push_back(make_request(1, 1, 3, 3, random_mask()));
    pages.push_back(make_request(3, 4, 3, 4, random_mask()));
    pages.push_back(make_request(3, 4, 3, 4, random_mask()));
    pages.push_back(make_request(5, 1, 4, 1, random_mask()));
    foreach (pages[i]) begin
      push_request(pages[i]);
      push_page(pages[i], 0.0);
    end

    // hold prg from inside the second page until past the third
    wait_program_position(pages[1], 1, 20, 60000.0);
    prg_hold = 1'b1;
    repeat (20000)
      @(posedge clk_core);
    if (req_program_done[pages[1]])
      fail("second page finished while prg_tready was low");
    prg_hold = 1'b0;

    wait_idle(80000.0);
  endtask

  // ============================================================================
  // Failures and tag reuse
  // ============================================================================

  task automatic run_failures();
    int failed;
    int later;
    int short_cap;
    int reuse;

    // every codeword bad at cap 1
    push_config(1, 1);
    failed    = make_request(0, 0, 0, 0, random_mask());
    later     = make_request(1, 1, 1, 1, random_mask());
    short_cap = make_request(1, 2, 1, 1, random_mask());
    push_request(failed);
    push_request(later);
    push_page(failed, 10000.0);
    push_page(later, 0.0);
    wait_done(failed, 40000.0);
    reuse = new_request(req_tag[failed], random_mask(), pick_codeword(1, 1), pick_codeword(1, 1),
                        pick_codeword(1, 1), pick_codeword(1, 1));
    push_request(reuse);
    push_page(reuse, 0.0);
    push_request(short_cap);
    push_page(short_cap, 0.0);
    wait_idle(60000.0);
    if (req_completion_time[later] <= req_completion_time[failed])
      fail("the failed page did not complete before the later good page");

    // one codeword bad at cap 15
    push_config(15, 1);
    failed = make_request(3, 3, 0, 3, random_mask());
    push_request(failed);
    push_page(failed, 10000.0);
    wait_done(failed, 60000.0);
    reuse = new_request(req_tag[failed], random_mask(), pick_codeword(3, 1), pick_codeword(3, 1),
                        pick_codeword(3, 1), pick_codeword(3, 1));
    push_request(reuse);
    push_page(reuse, 0.0);
    wait_idle(60000.0);
  endtask

  // ============================================================================
  // Malformed packets and page matching
  // ============================================================================

  task automatic run_malformed();
    int bad;
    int good;
    int first;
    int second;
    int third;

    // tlast early
    bad = make_request(1, 1, 1, 1, mask_with_lines(3));
    expect_status(bad, status_bit(STATUS_MALFORMED));
    push_request_shaped(bad, 3, 1'b1);
    push_page(bad, 0.0);
    good = make_request(1, 1, 1, 1, random_mask());
    push_request(good);
    push_page(good, 0.0);

    // tlast late
    bad = make_request(1, 1, 1, 1, mask_with_lines(1));
    expect_status(bad, status_bit(STATUS_MALFORMED));
    push_request_shaped(bad, 4, 1'b1);
    push_page(bad, 0.0);

    // new first beat inside the packet
    bad = make_request(1, 1, 1, 1, mask_with_lines(2));
    expect_status(bad, status_bit(STATUS_MALFORMED));
    push_request_shaped(bad, 2, 1'b0);
    push_page(bad, 0.0);
    good = make_request(1, 1, 1, 1, mask_with_lines(2));
    push_request(good);
    push_page(good, 0.0);

    // extra beat then a new first beat
    bad = make_request(1, 1, 1, 1, mask_with_lines(1));
    expect_status(bad, status_bit(STATUS_MALFORMED));
    push_request_shaped(bad, 3, 1'b0);
    push_page(bad, 0.0);
    good = make_request(1, 1, 1, 1, '0);
    push_request(good);
    push_page(good, 0.0);

    // zero mask with line beats, and four lines cut to three
    bad = make_request(1, 1, 1, 1, '0);
    expect_status(bad, status_bit(STATUS_MALFORMED));
    push_request_shaped(bad, 2, 1'b1);
    push_page(bad, 0.0);
    bad = make_request(1, 1, 1, 1, mask_with_lines(4));
    expect_status(bad, status_bit(STATUS_MALFORMED));
    push_request_shaped(bad, 6, 1'b1);
    push_page(bad, 0.0);
    wait_idle(120000.0);

    // page with a tag nobody asked for
    good = make_request(1, 1, 1, 1, random_mask());
    push_request(good);
    push_raw_page(NO_REQUEST, fresh_tag(), pick_codeword(1, 1), pick_codeword(3, 1), pick_codeword(1, 1),
                  pick_codeword(1, 1), PAGE_LLR_BEATS, 0.0);
    push_page(good, 0.0);
    wait_idle(40000.0);

    // lost page
    first  = make_request(1, 1, 1, 1, random_mask());
    second = make_request(1, 1, 1, 1, random_mask());
    expect_status(first, status_bit(STATUS_NO_LLR));
    push_request(first);
    push_request(second);
    push_page(second, 0.0);
    wait_idle(40000.0);

    // third page arrives while the tracker holds two
    prg_hold = 1'b1;
    first  = make_request(1, 1, 1, 1, random_mask());
    second = make_request(1, 1, 1, 1, random_mask());
    third  = make_request(1, 1, 1, 1, random_mask());
    push_request(first);
    push_request(second);
    push_request(third);
    push_page(first, 0.0);
    push_page(second, 0.0);
    push_page(third, 0.0);
    begin
      realtime limit;
      limit = $realtime + 40000.0;
      while (!(llr_active && llr_page.request == third) && $realtime < limit)
        @(posedge clk_core);
    end
    if (!(llr_active && llr_page.request == third))
      fail("page of the third request never reached the LLR port while the tracker was full");
    #3000.0;
    if (req_state[first] == STATE_DONE || req_state[second] == STATE_DONE)
      fail("a page completed while prg_tready was low");
    prg_hold = 1'b0;
    wait_idle(40000.0);
    if (!(req_completion_time[first] < req_completion_time[third]
          && req_completion_time[second] < req_completion_time[third]))
      fail("the third request did not complete after the two ahead of it");
  endtask

  // ============================================================================
  // Resets in traffic
  // ============================================================================

  task automatic run_reset_traffic();
    int target;
    int other;
    int first;
    int second;

    // rst_core_n in each codeword of a loading page
    target = make_request(3, 3, 3, 3, random_mask());
    other  = make_request(1, 1, 1, 1, random_mask());
    push_request(target);
    push_request(other);
    push_page(target, 0.0);
    push_page(other, 0.0);
    for (int k = 0; k < 4; k++) begin
      wait_llr_position(target, k, 100 + 61 * k, 60000.0);
      #0.137;
      pulse_reset(1'b1, 1'b0, 1'b0, 20.0);
      resend_lost();
      target = resent_with_tag(req_tag[target]);
    end
    wait_idle(80000.0);

    // rst_core_n while a page is being programmed
    target = make_request(1, 1, 1, 1, random_mask() | 64'h1);
    push_request(target);
    push_page(target, 0.0);
    wait_program_position(target, 1, 30, 40000.0);
    #0.137;
    pulse_reset(1'b1, 1'b0, 1'b0, 15.0);
    resend_lost();
    wait_idle(40000.0);

    // rst_fab_n inside a packet, with a completion held at cpl and a page loading
    first  = make_request(1, 1, 1, 1, random_mask());
    second = make_request(3, 3, 3, 3, random_mask());
    push_request(first);
    push_request(second);
    push_page(first, 0.0);
    push_page(second, 0.0);
    cpl_hold = 1'b1;
    wait_programmed(first, 40000.0);
    target = make_request(1, 1, 1, 1, mask_with_lines(10));
    wait_llr_position(second, 1, 0, 40000.0);
    push_request(target);
    push_page(target, 0.0);
    wait_accepted(target, 20000.0);
    wait_fab_beats(fab_beats_accepted + 7, 20000.0);
    #0.137;
    pulse_reset(1'b0, 1'b1, 1'b0, 20.0);
    cpl_hold = 1'b0;
    resend_lost();
    wait_idle(80000.0);

    // rst_llr_n inside a loading page
    first  = make_request(3, 3, 3, 3, random_mask());
    second = make_request(1, 1, 1, 1, random_mask());
    push_request(first);
    push_request(second);
    push_page(first, 0.0);
    push_page(second, 0.0);
    wait_llr_position(first, 2, 300, 40000.0);
    expect_status(first, status_bit(STATUS_LLR_ABORT));
    #0.137;
    pulse_reset(1'b0, 1'b0, 1'b1, 20.0);
    wait_done(first, 20000.0);

    // The page of the aborted request comes again from codeword 0. Had its tag
    // been sent again before that page ends, the page would meet the older
    // request ahead and have it judged lost.
    while (llr_active && llr_page.request == first)
      @(posedge clk_llr);
    target = clone_request(first);
    push_request(target);
    push_page(target, 0.0);
    wait_idle(60000.0);

    // rst_llr_n with the first beat of the next page offered while closed
    target = make_request(1, 1, 1, 1, random_mask());
    push_request(target);
    wait_accepted(target, 20000.0);
    #100.137;
    rst_llr_n = 1'b0;
    #10.0;
    push_page(target, 0.0);
    #10.0;
    rst_llr_n = 1'b1;
    wait_idle(40000.0);
  endtask

  // ============================================================================
  // Minimum-length resets
  // ============================================================================

  task automatic pulse_pins(int choice);
    case (choice % 4)
      0: pulse_reset(1'b1, 1'b0, 1'b0, 10.0);
      1: pulse_reset(1'b0, 1'b1, 1'b0, 10.0);
      2: pulse_reset(1'b1, 1'b1, 1'b0, 10.0);
      3: pulse_reset(1'b1, 1'b1, 1'b1, 10.0);
    endcase
  endtask

  // Each sweep waits on state that the source or sink changes at the edge of
  // a transfer, so the reset lands at an exact offset from that edge.
  task automatic run_reset_sweep();
    int target;
    int other;
    int count;

    // across the crossing of a request from clk_fab to clk_core
    for (int i = 0; i < 8; i++) begin
      target = make_request(1, 1, 1, 1, mask_with_lines(1));
      count  = packets_sent;
      push_request(target);
      wait (packets_sent > count);
      #(0.137 + 0.41 * i);
      pulse_pins(i);
      resend_lost();
      wait_idle(40000.0);
    end

    // across the crossing of a completion from clk_core to clk_fab
    for (int i = 0; i < 10; i++) begin
      target = make_request(1, 1, 1, 1, random_mask());
      count  = pages_programmed;
      push_request(target);
      push_page(target, 0.0);
      wait (pages_programmed > count);
      #(0.137 + 0.71 * i);
      pulse_pins(i + 1);
      resend_lost();
      wait_idle(40000.0);
    end

    // rst_llr_n alone from four beats before the last LLR beat to after it
    for (int i = 0; i < 12; i++) begin
      target = make_request(1, 1, 1, 1, random_mask());
      req_extra[target] = status_bit(STATUS_LLR_ABORT);
      push_request(target);
      push_page(target, 0.0);
      wait (llr_active && llr_page.request == target && llr_index >= PAGE_LLR_BEATS - 4);
      #(0.137 + 0.83 * i);
      pulse_reset(1'b0, 1'b0, 1'b1, 10.0);
      wait_done(target, 40000.0);
      while (llr_active && llr_page.request == target)
        @(posedge clk_llr);
      if (req_status[target] == STATUS_LLR_ABORT) begin
        other = clone_request(target);
        push_request(other);
        push_page(other, 0.0);
      end
      wait_idle(40000.0);
    end

    // at random points of traffic
    for (int i = 0; i < 4; i++) begin
      target = make_request(3, 1, 3, 1, random_mask());
      other  = make_request(1, 1, 1, 1, random_mask());
      push_request(target);
      push_request(other);
      push_page(target, 0.0);
      push_page(other, 0.0);
      #(0.137 + 0.005 * random_below(2400000));
      pulse_pins(random_below(4));
      resend_lost();
      wait_idle(60000.0);
    end
  endtask

  // ============================================================================
  // Configuration, masks, credit and backpressure
  // ============================================================================

  function automatic int make_request_at(int offset, int limit, logic [63:0] mask);
    int lib [4];
    int candidates [$];
    for (int i = 0; i < LIBRARY_SIZE; i++)
      if (iterations_of(i, offset) >= 1 && iterations_of(i, offset) <= limit)
        candidates.push_back(i);
    if (candidates.size() == 0) begin
      fail($sformatf("library has no codeword within %0d iterations at offset %0d", limit, offset));
      candidates.push_back(0);
    end
    for (int k = 0; k < 4; k++)
      lib[k] = candidates[random_below(candidates.size())];
    return new_request(fresh_tag(), mask, lib[0], lib[1], lib[2], lib[3]);
  endfunction

  // A codeword whose iterations differ between offset 1 and offset 3.
  function automatic int offset_sensitive_codeword();
    int candidates [$];
    for (int i = 0; i < LIBRARY_SIZE; i++)
      if (iterations_of(i, 1) >= 1 && iterations_of(i, 1) <= 2 && iterations_of(i, 3) != iterations_of(i, 1))
        candidates.push_back(i);
    if (candidates.size() == 0) begin
      fail("library has no codeword whose iterations depend on the offset");
      return pick_codeword(1, 1);
    end
    return candidates[random_below(candidates.size())];
  endfunction

  task automatic run_interface();
    int r;
    int first;
    int owed [$];
    int sensitive;

    cpl_ready_percent = 60;
    prg_ready_percent = 75;
    fab_gap_percent   = 20;

    // every line dirty, then none
    r = make_request(5, 4, 2, 1, '1);
    push_request(r);
    push_page(r, 0.0);
    r = make_request(3, 1, 1, 3, '0);
    push_request(r);
    push_page(r, 0.0);

    // cap edges at offset 1
    push_config(4, 1);
    r = make_request(4, 3, 1, 2, random_mask());
    push_request(r);
    push_page(r, 0.0);
    r = make_request(5, 1, 1, 1, random_mask());
    push_request(r);
    push_page(r, 0.0);
    push_config(3, 1);
    r = make_request(3, 3, 3, 3, random_mask());
    push_request(r);
    push_page(r, 0.0);
    wait_idle(80000.0);

    // every offset, with completions held for a while
    for (int offset = 0; offset < 4; offset++) begin
      push_config(15, offset);
      r = make_request_at(offset, 6, random_mask());
      push_request(r);
      push_page(r, 0.0);
    end
    #12000.0;
    cpl_hold = 1'b1;
    #8000.0;
    cpl_hold = 1'b0;
    wait_idle(80000.0);

    // packets that must change nothing
    sensitive = offset_sensitive_codeword();
    push_config(2, 1);
    push_config_shaped(0, 3, 0, 8'h02, 1'b1);
    push_config_shaped(15, 3, 1, 8'h02, 1'b1);
    push_config_shaped(15, 3, 2, 8'h07, 1'b1);
    push_stray_beats(3);
    push_config_shaped(15, 3, 0, 8'h02, 1'b0);
    r = make_request(3, 3, 3, 3, random_mask());
    push_request(r);
    push_page(r, 0.0);
    r = new_request(fresh_tag(), random_mask(), sensitive, sensitive, pick_codeword(1, 1), pick_codeword(1, 1));
    push_request(r);
    push_page(r, 0.0);

    // a configuration applies from the next header on
    push_config(8, 1);
    r = make_request(3, 3, 3, 3, random_mask());
    push_request(r);
    push_page(r, 0.0);
    push_config(1, 1);
    r = make_request(3, 3, 3, 3, random_mask());
    push_request(r);
    push_page(r, 0.0);
    push_config(8, 1);
    wait_idle(80000.0);

    // page broken off by the next page
    first = make_request(1, 1, 1, 1, random_mask());
    expect_status(first, status_bit(STATUS_LLR_ABORT));
    r = make_request(1, 1, 1, 1, random_mask());
    push_request(first);
    push_request(r);
    push_raw_page(first, req_tag[first], req_lib[first][0], req_lib[first][1], req_lib[first][2],
                  req_lib[first][3], LLR_BEATS + 200, 0.0);
    push_page(r, 0.0);
    wait_idle(40000.0);

    // page broken on its own first beat
    first = make_request(1, 1, 1, 1, random_mask());
    expect_status(first, status_bit(STATUS_LLR_ABORT));
    r = make_request(1, 1, 1, 1, random_mask());
    push_request(first);
    push_request(r);
    push_page(first, 0.0);
    llr_queue[llr_queue.size() - 1].first_tlast = 1'b1;
    push_page(r, 0.0);
    wait_idle(40000.0);

    // request credit: nine headers, the first seven pages never come
    fab_gap_percent = 0;
    for (int i = 0; i < 9; i++) begin
      owed.push_back(make_request(1, 1, 1, 1, '0));
      push_request(owed[i]);
      if (i < 7)
        expect_status(owed[i], status_bit(STATUS_NO_LLR));
    end
    #3000.0;
    if (req_state[owed[8]] != STATE_NEW)
      fail("ninth header accepted while eight requests were owed");
    push_page(owed[7], 0.0);
    push_page(owed[8], 0.0);
    wait_idle(60000.0);
  endtask

  // ============================================================================
  // Directed cases: shared steps
  // ============================================================================

  task automatic wait_page_sent(int r, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!(req_page_end[r] > 0.0 || (llr_started && llr_page.request == r && !llr_active)) && $realtime < limit)
      @(posedge clk_llr);
    if (req_page_end[r] == 0.0)
      fail($sformatf("LLR page of tag %h was not sent whole after %0.0f ns", req_tag[r], timeout_ns));
  endtask

  task automatic wait_page_offered(int r, int beats, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!(llr_active && llr_page.request == r && llr_index >= beats) && $realtime < limit)
      @(posedge clk_llr);
    if (!(llr_active && llr_page.request == r && llr_index >= beats))
      fail($sformatf("LLR page of tag %h did not get %0d beats in", req_tag[r], beats));
  endtask

  // After rst_llr_n a loading page ends with LLR_ABORT. Its request is sent
  // again once the NAND path has sent the page again.
  task automatic resend_if_aborted(int r, real timeout_ns);
    int again;
    wait_done(r, timeout_ns);
    while (llr_active && llr_page.request == r)
      @(posedge clk_llr);
    if (req_status[r] == STATUS_LLR_ABORT) begin
      again = clone_request(r);
      push_request(again);
      push_page(again, 0.0);
    end
  endtask

  function automatic void expect_before(int first, int second, string text);
    if (!(req_state[first] == STATE_DONE && req_state[second] == STATE_DONE
          && req_completion_time[first] < req_completion_time[second]))
      fail(text);
  endfunction

  // ============================================================================
  // Hyalite-RMW Design Review, sections 1 and 2
  // ============================================================================

  task automatic run_review_plan();
    int          first;
    int          second;
    int          third;
    int          target;
    int          count;
    int          pages [$];
    logic [63:0] clean_first;

    // ------------------------------------------------------------------
    // Region handover (review 1.1)
    // ------------------------------------------------------------------

    // The held page reads codeword 0 from the merged page, so its first 16
    // lines are kept clean.
    check_begin("region_handover");
    clean_first = ~64'hffff;
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        first  = make_request(3, 3, 3, 5, random_mask() & clean_first);
        second = make_request(1, 1, 3, 3, random_mask());
      end else begin
        first  = make_request(3, 3, 3, 3, random_mask() & clean_first);
        second = make_request(3, 3, 3, 3, random_mask());
      end
      push_request(first);
      push_page(first, 0.0);
      push_request(second);
      push_page(second, 0.0);
      wait_program_position(first, 0, 4, 60000.0);
      prg_hold = 1'b1;
      repeat (20000)
        @(posedge clk_core);
      if (req_page_end[second] == 0.0)
        fail("the second page had not arrived while prg_tready was low");
      if (req_program_done[first] || req_program_started[second])
        fail("a page moved on while prg_tready was low");
      prg_hold = 1'b0;
      wait_idle(60000.0);
      expect_before(first, second, "the second page completed before the held page");
    end
    check_end();

    // ------------------------------------------------------------------
    // Minima macros under long decodes (review 1.2)
    // ------------------------------------------------------------------

    check_begin("five_iteration_layers");
    push_config(15, 1);
    first  = make_request(5, 5, 5, 5, random_mask());
    second = make_request(5, 4, 5, 4, random_mask());
    push_request(first);
    push_page(first, 0.0);
    push_request(second);
    push_page(second, 0.0);
    push_config(8, 1);
    wait_idle(80000.0);
    check_end();

    // ------------------------------------------------------------------
    // Core reset inside a page (review 1.4)
    // ------------------------------------------------------------------

    // The NAND path finishes the page in progress while the fabric sends the
    // lost requests again, so the requests are owed while the rest of the old
    // page still arrives.
    check_begin("core_reset_page_remainder");
    pages.delete();
    for (int i = 0; i < 4; i++) begin
      pages.push_back(make_request(1, 1, 1, 1, random_mask()));
      push_request(pages[i]);
      push_page(pages[i], 0.0);
    end
    wait_llr_position(pages[2], 1, 150, 80000.0);
    #0.137;
    pulse_reset(1'b1, 1'b0, 1'b0, 20.0);
    resend_lost();
    while (llr_active && llr_page.request == pages[2])
      @(posedge clk_llr);
    foreach (resent[i])
      if (req_state[resent[i]] == STATE_NEW)
        fail($sformatf("tag %h was not sent again before the old page ended", req_tag[resent[i]]));
    wait_idle(80000.0);
    check_end();

    // ------------------------------------------------------------------
    // One completion a page at cap 15 (review 1.5)
    // ------------------------------------------------------------------

    // Codewords 0 and 1 never converge and decode in both slots at once. The
    // tag is sent again as soon as the first failure completes, with its page
    // held back, so a second completion would meet the new request.
    check_begin("one_completion_at_cap_15");
    push_config(15, 1);
    first = make_request(0, 0, 3, 3, random_mask());
    push_request(first);
    push_page(first, 0.0);
    wait_done(first, 60000.0);
    second = new_request(req_tag[first], random_mask(), pick_codeword(1, 1), pick_codeword(1, 1),
                         pick_codeword(1, 1), pick_codeword(1, 1));
    push_request(second);
    push_page(second, 3000.0);
    push_config(8, 1);
    wait_idle(60000.0);
    check_end();

    // ------------------------------------------------------------------
    // Page of a queued request (review 2.1)
    // ------------------------------------------------------------------

    check_begin("queued_request_page_waits");
    prg_hold = 1'b1;
    first  = make_request(1, 1, 1, 1, random_mask());
    second = make_request(1, 1, 1, 1, random_mask());
    third  = make_request(1, 1, 1, 1, random_mask());
    push_request(first);
    push_request(second);
    push_request(third);
    push_page(first, 0.0);
    push_page(second, 0.0);
    push_page(third, 0.0);
    wait_page_offered(third, 8, 40000.0);
    #3000.0;
    if (req_state[first] == STATE_DONE || req_state[second] == STATE_DONE)
      fail("a page completed while prg_tready was low");
    prg_hold = 1'b0;
    wait_idle(40000.0);
    expect_before(second, third, "the queued request did not complete after the two ahead of it");
    check_end();

    // ------------------------------------------------------------------
    // Core reset between codewords (review 2.2)
    // ------------------------------------------------------------------

    // Codewords 2 and 3 of the old page arrive after the tag was sent again
    check_begin("core_reset_between_codewords");
    target = make_request(1, 1, 1, 1, random_mask());
    push_request(target);
    push_page(target, 0.0);
    wait_llr_position(target, 1, LLR_BEATS - 1, 40000.0);
    #0.137;
    pulse_reset(1'b1, 1'b0, 1'b0, 20.0);
    resend_lost();
    target = resent_with_tag(req_tag[target]);
    wait_idle(40000.0);
    check_end();

    // ------------------------------------------------------------------
    // Resets inside a packet (review 2.2)
    // ------------------------------------------------------------------

    // Every dirty beat looks like a merge header. After rst_core_n alone the
    // fabric keeps offering the rest of the packet, and after rst_fab_n it
    // drops it.
    check_begin("reset_inside_packet");
    for (int pin = 0; pin < 2; pin++) begin
      target = make_request(1, 1, 1, 1, mask_with_lines(12));
      req_lookalike[target] = 1'b1;
      count = fab_beats_accepted;
      push_request(target);
      push_page(target, 0.0);
      wait_fab_beats(count + 7, 20000.0);
      #0.137;
      pulse_reset(pin == 0, pin == 1, 1'b0, 20.0);
      resend_lost();
      wait_idle(40000.0);
    end
    check_end();

    // ------------------------------------------------------------------
    // Lost page (review 2.3)
    // ------------------------------------------------------------------

    check_begin("lost_page_no_llr");
    first  = make_request(1, 1, 1, 1, random_mask());
    second = make_request(1, 1, 1, 1, random_mask());
    expect_status(first, status_bit(STATUS_NO_LLR));
    push_request(first);
    push_request(second);
    push_page(second, 0.0);
    wait_idle(40000.0);
    expect_before(first, second, "the lost request did not complete before the page that judged it");
    check_end();

    // ------------------------------------------------------------------
    // Ports closed from flops (review 2.4)
    // ------------------------------------------------------------------

    // Each pin falls while prg and llr stream, a completion waits at cpl and
    // fab_in is open and idle.
    check_begin("ports_close_from_flops");
    prg_ready_percent = 70;
    for (int pin = 0; pin < 3; pin++) begin
      cpl_hold = 1'b1;
      first  = make_request(1, 1, 1, 1, random_mask());
      second = make_request(1, 1, 1, 1, random_mask());
      third  = make_request(1, 1, 1, 1, random_mask());
      req_extra[third] = status_bit(STATUS_LLR_ABORT);
      push_request(first);
      push_page(first, 0.0);
      push_request(second);
      push_page(second, 0.0);
      push_request(third);
      push_page(third, 0.0);
      wait_program_position(second, 1, 10, 60000.0);
      if (!(cpl_tvalid && llr_active && llr_page.request == third))
        fail("the ports were not all busy when the pin fell");
      #(0.137 + 0.29 * pin);
      case (pin)
        0: pulse_reset(1'b1, 1'b0, 1'b0, 20.0);
        1: pulse_reset(1'b0, 1'b1, 1'b0, 20.0);
        default: pulse_reset(1'b0, 1'b0, 1'b1, 20.0);
      endcase
      cpl_hold = 1'b0;
      if (pin == 2)
        resend_if_aborted(third, 40000.0);
      else
        resend_lost();
      wait_idle(60000.0);
    end
    prg_ready_percent = 100;
    check_end();
  endtask

  // ============================================================================
  // Pages sent again after rst_llr_n
  // ============================================================================

  localparam int RESEND_PLAIN   = 0;
  localparam int RESEND_UNOWED  = 1;
  localparam int RESEND_YOUNGER = 2;
  localparam int RESEND_LOST    = 3;

  // Returns just after the clk_llr edge on which llr_tready fell behind the
  // page of r. llr_accept_time then holds the last beat that the port took.
  task automatic wait_port_full(int r, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    wait_page_offered(r, 1, timeout_ns);
    while (!(llr_active && llr_page.request == r && !llr_tready) && $realtime < limit) begin
      @(posedge clk_llr);
      #0.1;
    end
    if (!(llr_active && llr_page.request == r && !llr_tready))
      fail($sformatf("llr_tready did not fall behind the page of tag %h", req_tag[r]));
  endtask

  // rst_llr_n alone. Once the port has closed, the source drops its page in
  // progress, so the pages queued behind it go next from codeword 0.
  task automatic pulse_llr_drop(real length_ns);
    note($sformatf("rst_llr_n for %0.1f ns, page in progress dropped", length_ns));
    rst_llr_n = 1'b0;
    #10.0;
    llr_drop = 1'b1;
    #(length_ns - 10.0);
    rst_llr_n = 1'b1;
  endtask

  // Both entries wait for prg_tready, and the page start of a queued request
  // waits at the tracker with the LLR FIFO full. rst_llr_n falls delay_ns
  // after the last beat taken, less than 100 ns after the end of the page
  // ahead, which the NAND path must therefore send again before the waiting
  // page.
  task automatic llr_resend_round(int kind, real delay_ns, bit reported);
    int          first;
    int          second;
    int          lost;
    int          waiting;
    int          younger;
    int          again;
    logic [15:0] stray;
    realtime     last_beat;

    prg_hold = 1'b1;
    first   = make_request(1, 1, 1, 1, '0);
    second  = make_request(1, 1, 1, 1, '0);
    waiting = make_request(1, 1, 1, 1, mask_with_lines(7));
    if (reported) begin
      req_tag[first]   = 16'h366a;
      req_tag[second]  = 16'h0766;
      req_tag[waiting] = 16'ha850;
    end

    // requests and first deliveries
    push_request(first);
    push_page(first, 0.0);
    push_request(second);
    push_page(second, 0.0);
    if (kind == RESEND_LOST) begin
      lost = make_request(1, 1, 1, 1, '0);
      expect_status(lost, status_bit(STATUS_NO_LLR));
      push_request(lost);
    end
    push_request(waiting);
    push_page(waiting, 0.0);
    if (kind == RESEND_YOUNGER) begin
      younger = make_request(1, 1, 1, 1, random_mask());
      expect_status(waiting, status_bit(STATUS_LLR_ABORT));
      push_request(younger);
    end
    wait_port_full(waiting, 40000.0);
    if (req_page_time[waiting] - req_page_end[second] > 2.0 * LLR_HALF + 0.001)
      fail("the waiting page did not follow the page ahead at full rate");

    // pages sent again, queued behind the page in progress
    push_page(second, 0.0);
    if (kind == RESEND_UNOWED) begin
      do
        stray = fresh_tag();
      while (stray == req_tag[first] || stray == req_tag[second] || stray == req_tag[waiting]);
      push_raw_page(NO_REQUEST, stray, pick_codeword(1, 1), pick_codeword(1, 1), pick_codeword(1, 1),
                    pick_codeword(1, 1), PAGE_LLR_BEATS, 0.0);
    end

    // The waiting page is lost this time instead of coming again, so the
    // younger page starts first without breaking the page order.
    if (kind == RESEND_YOUNGER)
      push_page(younger, 0.0);
    else
      push_page(waiting, 0.0);

    // rst_llr_n off the clock grid
    last_beat = llr_accept_time;
    #(last_beat + delay_ns + 0.137 - $realtime);
    if (llr_accept_time != last_beat)
      fail("llr_tready opened again before rst_llr_n fell");
    if ($realtime - req_page_end[second] >= 100.0)
      fail("the last beat of the page ahead was taken more than 100 ns before rst_llr_n fell");
    note($sformatf("rst_llr_n falls %0.3f ns after the last beat taken and %0.3f ns after the page ahead",
                   $realtime - last_beat, $realtime - req_page_end[second]));
    pulse_llr_drop(12.4);
    #(20000.0 - 12.4);
    prg_hold = 1'b0;

    // aborted request sent again
    if (kind == RESEND_YOUNGER) begin
      wait_done(waiting, 40000.0);
      again = clone_request(waiting);
      push_request(again);
      push_page(again, 0.0);
    end
    wait_idle(60000.0);

    if (kind == RESEND_YOUNGER) begin
      expect_before(waiting, younger, "the waiting request did not end before the younger one");
      if (req_completion_time[waiting] < req_page_time[younger])
        fail("the waiting request ended before the younger page started");
    end
    if (kind == RESEND_LOST)
      expect_before(lost, waiting, "the lost request did not complete before the waiting one");
  endtask

  // ============================================================================
  // Hyalite-RMW Design Review, section 3
  // ============================================================================

  task automatic run_review_architecture();
    int  first;
    int  second;
    int  queued;
    int  target;
    int  other;
    int  stale;
    real gap;

    // ------------------------------------------------------------------
    // Lost page behind a full tracker (review 3.1 and 3.3)
    // ------------------------------------------------------------------

    // The two entries are held by pages that wait for prg_tready. The queued
    // request has two dirty lines, which fill the stream FIFO behind its
    // header, so the next header is accepted at the port but stays in the
    // input buffer. Its page starts 20 ns after that header.
    check_begin("lost_page_full_tracker");
    prg_hold = 1'b1;
    first  = make_request(1, 1, 1, 1, random_mask());
    second = make_request(1, 1, 1, 1, random_mask());
    queued = make_request(1, 1, 1, 1, mask_with_lines(2));
    target = make_request(1, 1, 1, 1, random_mask());
    expect_status(queued, status_bit(STATUS_NO_LLR));
    push_request(first);
    push_page(first, 0.0);
    push_request(second);
    push_page(second, 0.0);
    push_request(queued);
    wait_page_sent(second, 40000.0);
    #200.0;
    push_request(target);
    push_page(target, 0.0);
    wait_page_offered(target, 8, 20000.0);
    gap = req_page_time[target] - req_accept_time[target];
    if (gap > PAGE_GAP_NS + 5.1)
      fail($sformatf("page of the younger request started %0.2f ns after its header", gap));
    #3000.0;
    if (req_state[first] == STATE_DONE || req_state[target] == STATE_DONE)
      fail("a page completed while the tracker was held full");
    prg_hold = 1'b0;
    wait_idle(60000.0);
    expect_before(second, target, "the younger request completed before the page ahead of it");
    check_end();

    // ------------------------------------------------------------------
    // Header against owed tag, page at the minimum gap (review 3.2 and 3.3)
    // ------------------------------------------------------------------

    // The clocks repeat every 5 ns, four clk_fab cycles, so starting the
    // header on each fabric cycle modulo 4 meets every phase of the
    // crossings. Each page starts on the first clk_llr edge 20 ns after its
    // header was accepted.
    check_begin("header_tag_phases");
    for (int phase = 0; phase < 8; phase++) begin
      target = make_request(1, 1, 1, 1, phase < 4 ? 64'h0 : mask_with_lines(1));
      while (fab_cycles % 4 != phase % 4)
        @(posedge clk_fab);
      #0.05;
      push_request(target);
      push_page(target, 0.0);
      wait_idle(40000.0);
      gap = req_page_time[target] - req_accept_time[target];
      if (gap < PAGE_GAP_NS || gap > PAGE_GAP_NS + 5.1)
        fail($sformatf("page of tag %h started %0.2f ns after its header", req_tag[target], gap));
    end
    check_end();

    // ------------------------------------------------------------------
    // Page requested before a reset (review 3.4)
    // ------------------------------------------------------------------

    // The page of the lost request has not started when rst_core_n falls, so
    // the NAND path withdraws it. A new tag is sent first and then the old
    // tag, which both complete with their own pages.
    check_begin("stale_page_withheld");
    first = make_request(1, 1, 1, 1, random_mask());
    stale = make_request(1, 1, 1, 1, random_mask());
    push_request(first);
    push_page(first, 0.0);
    push_request(stale);
    push_page(stale, 0.0);
    wait_llr_position(first, 1, 40, 40000.0);
    #0.137;
    pulse_reset(1'b1, 1'b0, 1'b0, 20.0);
    lost_requests.delete();
    while (llr_active && llr_page.request == first)
      @(posedge clk_llr);
    other  = make_request(1, 1, 1, 1, random_mask());
    target = clone_request(stale);
    push_request(other);
    push_page(other, 0.0);
    push_request(target);
    push_page(target, 0.0);
    wait_idle(40000.0);
    check_end();

    // ------------------------------------------------------------------
    // LLR reset with the next page in the LLR FIFO (review 3.5)
    // ------------------------------------------------------------------

    // The tracker is held full, so the third page waits with its first beats
    // in the LLR FIFO until rst_llr_n flushes them. The NAND path then sends
    // that page again from codeword 0.
    check_begin("llr_reset_next_page");
    prg_hold = 1'b1;
    first  = make_request(1, 1, 1, 1, random_mask());
    second = make_request(1, 1, 1, 1, random_mask());
    queued = make_request(1, 1, 1, 1, random_mask());
    push_request(first);
    push_page(first, 0.0);
    push_request(second);
    push_page(second, 0.0);
    push_request(queued);
    push_page(queued, 0.0);
    wait_page_offered(queued, 6, 40000.0);
    #200.137;
    if (llr_index > 16)
      fail("the waiting page was not held at the LLR port");
    pulse_reset(1'b0, 1'b0, 1'b1, 20.0);
    #1000.0;
    prg_hold = 1'b0;
    wait_idle(60000.0);
    check_end();

    // ------------------------------------------------------------------
    // LLR flush while the core reads (review 3.6)
    // ------------------------------------------------------------------

    // rst_llr_n falls within the first beats of a page, while the first beat
    // is still in the FIFO storage, at five phases of clk_llr.
    check_begin("llr_flush_phases");
    for (int step = 0; step < 5; step++) begin
      target = make_request(1, 1, 1, 1, random_mask());
      req_extra[target] = status_bit(STATUS_LLR_ABORT);
      push_request(target);
      push_page(target, 0.0);
      wait_page_offered(target, 2 + step, 40000.0);
      #(0.137 + 0.5 * step);
      pulse_reset(1'b0, 1'b0, 1'b1, 10.0);
      resend_if_aborted(target, 40000.0);
      wait_idle(40000.0);
    end
    check_end();

    // ------------------------------------------------------------------
    // Pages sent again after rst_llr_n
    // ------------------------------------------------------------------

    check_begin("llr_resend_page_ahead");
    llr_resend_round(RESEND_PLAIN, 61.0, 1'b1);
    check_end();

    check_begin("llr_resend_phases");
    for (int step = 0; step < 7; step++)
      llr_resend_round(RESEND_PLAIN, 9.83 * step, 1'b0);
    check_end();

    check_begin("llr_resend_unowed_page");
    llr_resend_round(RESEND_UNOWED, 61.0, 1'b0);
    check_end();

    // The younger page ends the waiting request with LLR_ABORT and then loads
    // into its own request
    check_begin("llr_resend_younger_page");
    llr_resend_round(RESEND_YOUNGER, 61.0, 1'b0);
    check_end();

    // The queued request ahead never gets its page, so the waiting page start
    // sits at step 2 of the matching until that request reaches an entry and
    // is judged lost.
    check_begin("llr_resend_lost_request");
    llr_resend_round(RESEND_LOST, 61.0, 1'b0);
    check_end();
  endtask

  // ============================================================================
  // Hyalite-RMW Protocol Models, section 5
  // ============================================================================

  task automatic run_protocol_models();
    int first;
    int second;
    int busy;
    int pages [$];
    int beats;

    // ------------------------------------------------------------------
    // Staging turn after broken pages (models 5.4)
    // ------------------------------------------------------------------

    // Pages break off in codeword 0, in codeword 1 and in codeword 0 again,
    // each ended by the next page's first beat
    check_begin("staging_turn_broken_pages");
    for (int i = 0; i < 5; i++) begin
      pages.push_back(make_request(1, 1, 1, 1, random_mask()));
      push_request(pages[i]);
      if (i < 3) begin
        expect_status(pages[i], status_bit(STATUS_LLR_ABORT));
        push_raw_page(pages[i], req_tag[pages[i]], req_lib[pages[i]][0], req_lib[pages[i]][1],
                      req_lib[pages[i]][2], req_lib[pages[i]][3], i == 1 ? LLR_BEATS + 200 : 200, 0.0);
      end else begin
        push_page(pages[i], 0.0);
      end
    end
    wait_idle(60000.0);
    check_end();

    // ------------------------------------------------------------------
    // Bad packet end against the page query (models 5.5)
    // ------------------------------------------------------------------

    // The malformed packet ends while its own page is being matched. The page
    // starts 20 ns after the header, and the packet goes bad on beat 8 to 17
    // (tlast early on an odd beat, missing on an even one), which steps the
    // end across the query by one dirty beat, two core cycles, at a time.
    check_begin("bad_end_at_page_query");
    for (int step = 0; step < 10; step++) begin
      beats  = 8 + step;
      first  = make_request(1, 1, 1, 1, mask_with_lines((beats + 1) / 2));
      second = make_request(1, 1, 1, 1, random_mask());
      expect_status(first, status_bit(STATUS_MALFORMED));
      push_request_shaped(first, beats % 2 == 1 ? beats : beats + 1, 1'b1);
      push_page(first, 0.0);
      push_request(second);
      push_page(second, 0.0);
      wait_idle(40000.0);
    end
    check_end();

    // ------------------------------------------------------------------
    // Bad packet end against the region release (models 5.6)
    // ------------------------------------------------------------------

    // The packet ends bad on beats 0 to 3, from the cycle the header is
    // taken on, while the other entry is free and then while it is busy
    check_begin("bad_end_at_region_release");
    for (int step = 0; step < 8; step++) begin
      if (step >= 4) begin
        prg_hold = 1'b1;
        busy = make_request(1, 1, 1, 1, random_mask());
        push_request(busy);
        push_page(busy, 0.0);
        wait_page_sent(busy, 40000.0);
      end
      first = make_request(1, 1, 1, 1, mask_with_lines(2));
      expect_status(first, status_bit(STATUS_MALFORMED));
      push_request_shaped(first, step % 4, 1'b1);
      push_page(first, 0.0);
      second = make_request(1, 1, 1, 1, random_mask());
      push_request(second);
      push_page(second, 0.0);
      if (step >= 4) begin
        wait_done(first, 40000.0);
        #2000.0;
        prg_hold = 1'b0;
      end
      wait_idle(40000.0);
    end
    check_end();

    // ------------------------------------------------------------------
    // Last read of a region under an unload (models 5.7)
    // ------------------------------------------------------------------

    // The next page's codeword 0 unloads while the encoder reads the end of
    // codeword 1 of the page before. The second page is delayed in steps of
    // 90 ns to move its unload across those reads.
    check_begin("region_done_under_unload");
    prg_ready_percent = 60;
    for (int step = 0; step < 8; step++) begin
      first  = make_request(1, 1, 1, 1, 64'h0);
      second = make_request(1, 1, 1, 1, random_mask());
      push_request(first);
      push_page(first, 0.0);
      push_request(second);
      push_page(second, 90.0 * step);
      wait_idle(40000.0);
    end
    prg_ready_percent = 100;
    check_end();
  endtask

  // ============================================================================
  // Main sequence
  // ============================================================================

  task automatic finish_run();
    int total;
    #2000.0;
    monitors_on = 1'b0;
    total = error_total();
    $display("test %s: %0d requests, %0d completions, %0d pages programmed, %0d errors",
             test_name, request_count, completion_count, pages_programmed, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns%s", watchdog_ns,
                   check_name == "" ? "" : $sformatf(" in check %s", check_name)));
    monitors_on = 1'b0;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // The directed runs have processes of their own. Verilator inlines every
  // task into the process that calls it, and one process holding all runs
  // makes a coroutine that takes many minutes to compile.
  int directed_run  = 0;
  bit directed_done = 1'b0;

  initial begin : review_plan_process
    wait (directed_run == 1);
    run_review_plan();
    directed_done = 1'b1;
  end

  initial begin : review_architecture_process
    wait (directed_run == 2);
    run_review_architecture();
    directed_done = 1'b1;
  end

  initial begin : protocol_models_process
    wait (directed_run == 3);
    run_protocol_models();
    directed_done = 1'b1;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    inject_error = $test$plusargs("inject_error");
    verbose      = $test$plusargs("verbose");

    script_random = 32'h9e3779b9 ^ 32'(seed);
    fab_random    = 32'h85ebca6b ^ 32'(seed);
    cpl_random    = 32'hc2b2ae35 ^ 32'(seed);
    prg_random    = 32'h27d4eb2f ^ 32'(seed);
    tag_next      = 16'(next_random(script_random));

    case (test_name)
      "workload":            watchdog_ns = 300000.0;
      "stalls":              watchdog_ns = 200000.0;
      "failures":            watchdog_ns = 200000.0;
      "malformed":           watchdog_ns = 300000.0;
      "reset_traffic":       watchdog_ns = 400000.0;
      "reset_sweep":         watchdog_ns = 600000.0;
      "interface":           watchdog_ns = 400000.0;
      "review_plan":         watchdog_ns = 500000.0;
      "review_architecture": watchdog_ns = 1000000.0;
      "protocol_models":     watchdog_ns = 500000.0;
      default: begin
        $display("BENCH FAIL (unknown test %s)", test_name);
        $finish;
      end
    endcase

    load_library();
    power_on(test_name == "reset_sweep" ? 10.0 : 40.0);

    case (test_name)
      "workload":            run_workload();
      "stalls":              run_stalls();
      "failures":            run_failures();
      "malformed":           run_malformed();
      "reset_traffic":       run_reset_traffic();
      "reset_sweep":         run_reset_sweep();
      "interface":           run_interface();
      "review_plan":         directed_run = 1;
      "review_architecture": directed_run = 2;
      default:               directed_run = 3;
    endcase
    if (directed_run != 0)
      wait (directed_done);

    wait_idle(20000.0);
    finish_run();
  end

endmodule
