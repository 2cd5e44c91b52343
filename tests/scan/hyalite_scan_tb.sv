// ------------------------------------------------------------------------------
// hyalite_scan_tb.sv
// Scan shift through every chain of the stitched netlist
// ------------------------------------------------------------------------------

`timescale 1ns/1fs

module hyalite_scan_tb;

  localparam int  CHAINS      = 16;
  localparam real SCAN_HALF   = 5.0;
  localparam int  PRELUDE     = 32;
  localparam int  WALK_START  = PRELUDE + 8;
  localparam int  PATTERN     = WALK_START + CHAINS + 8;
  localparam int  ERROR_LIMIT = 10;

  // ============================================================================
  // Ports of the block
  // ============================================================================

  logic         clk_core      = 1'b0;
  logic         clk_fab       = 1'b0;
  logic         clk_llr       = 1'b0;
  logic         clk_scan      = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic         rst_fab_n     = 1'b1;
  logic         rst_llr_n     = 1'b1;
  logic         test_mode     = 1'b1;
  logic         scan_en       = 1'b1;
  logic [15:0]  scan_in       = '0;

  // A net, so that a second driver on a scan port shows as X in the run
  // rather than stopping the compile.
  wire  [15:0]  scan_out;

  logic [255:0] fab_in_tdata  = '0;
  logic         fab_in_tuser  = 1'b0;
  logic         fab_in_tlast  = 1'b0;
  logic         fab_in_tvalid = 1'b0;
  logic         fab_in_tready;

  logic [31:0]  cpl_tdata;
  logic         cpl_tvalid;
  logic         cpl_tready    = 1'b0;

  logic [47:0]  llr_tdata     = '0;
  logic [18:0]  llr_tuser     = '0;
  logic         llr_tlast     = 1'b0;
  logic         llr_tvalid    = 1'b0;
  logic         llr_tready;

  logic [127:0] prg_tdata;
  logic [17:0]  prg_tuser;
  logic         prg_tlast;
  logic         prg_tvalid;
  logic         prg_tready    = 1'b0;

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

  // The functional clocks keep running. A clock mux that fails to select
  // clk_scan then shifts its chain at the wrong rate.
  always #0.5   clk_core = !clk_core;
  always #0.625 clk_fab  = !clk_fab;
  always #1.25  clk_llr  = !clk_llr;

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
  // Chain table and patterns
  // ============================================================================

  logic [31:0] chain_table [2 * CHAINS];
  int          length      [CHAINS];
  bit          inverts     [CHAINS];
  int          longest;

  // 0011 repeated, then a single one whose place differs from chain to chain
  function automatic bit pattern(int chain, int cycle);
    if (cycle < PRELUDE)
      return cycle % 4 >= 2;
    return cycle == WALK_START + chain;
  endfunction

  // ============================================================================
  // Delays
  // ============================================================================

  // The cell models carry zero delays unless a delay table is given. Its
  // early values are taken, the fast corner's view of a hold race.
  string delay_file;
  bit    timed;
  int    annotate_failures = 0;

  initial begin
    timed = $value$plusargs("delays=%s", delay_file);
    if (timed)
      annotate_failures = $scan_annotate(delay_file, dut, "min");
  end

  // Time from a rising clk_scan to each change of scan_out
  realtime scan_edge = 0.0;
  realtime output_delay   [CHAINS];
  int      output_changes [CHAINS];

  always @(posedge clk_scan)
    scan_edge = $realtime;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_output_delay
    always @(scan_out[chain])
      if (scan_edge > 0.0) begin
        output_changes[chain]++;
        if ($realtime - scan_edge > output_delay[chain])
          output_delay[chain] = $realtime - scan_edge;
      end
  end

  // ============================================================================
  // Shift
  // ============================================================================

  string table_file;
  int    errors = 0;
  int    mismatches [CHAINS];
  int    compared   [CHAINS];
  int    shifted;
  bit    expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $fatal(1);
    end
    for (int entry = 0; entry < 2 * CHAINS; entry++)
      chain_table[entry] = 'x;
    $readmemh(table_file, chain_table);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[2 * chain]) || chain_table[2 * chain] == 0) begin
        $display("SCAN FAIL: no length for chain %0d in %s", chain, table_file);
        $fatal(1);
      end
      length[chain]  = chain_table[2 * chain];
      inverts[chain] = chain_table[2 * chain + 1][0];
      longest        = length[chain] > longest ? length[chain] : longest;
    end

    // Bit c is captured on rising edge c and the outputs are sampled on the
    // falling edge after it. By then a chain of n stages shows bit c - n + 1
    // at its scan_out.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern(chain, 0);
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(posedge clk_scan);
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted = cycle - length[chain] + 1;
        if (shifted >= 0 && shifted < PATTERN) begin
          expected = pattern(chain, shifted) ^ inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            errors++;
            if (errors <= ERROR_LIMIT)
              $display("SCAN ERROR chain %0d bit %0d: scan_out is %b, expected %b",
                       chain, shifted, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, cycle + 1);
      end
    end

    // Verdict
    $display("SCAN chain  length  inverts  compared  mismatches  clock_to_out_ps");
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN %5d  %6d  %7d  %8d  %10d  %15.1f", chain, length[chain], inverts[chain],
               compared[chain], mismatches[chain], output_delay[chain] * 1000.0);

    // Annotation
    if (annotate_failures > 0) begin
      $display("SCAN ERROR %0d lines of %s could not be annotated", annotate_failures, delay_file);
      errors++;
    end

    // A timed run whose outputs still follow the clock in zero time had no
    // delays applied.
    if (timed)
      for (int chain = 0; chain < CHAINS; chain++)
        if (output_changes[chain] > 0 && output_delay[chain] <= 0.0) begin
          $display("SCAN ERROR chain %0d: scan_out follows clk_scan in zero time, no delays were applied",
                   chain);
          errors++;
        end

    if (errors > 0) begin
      $display("SCAN FAIL (%0d mismatches)", errors);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
