// ------------------------------------------------------------------------------
// hyalite_xcheck_tb.sv
// Four-state check of the outputs after power-on reset
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module hyalite_xcheck_tb;

  localparam real CORE_HALF   = 0.5;
  localparam real FAB_HALF    = 0.625;
  localparam real LLR_HALF    = 1.25;
  localparam real SCAN_HALF   = 5.0;
  localparam real RESET_NS    = 50.0;
  localparam real TIMEOUT_NS  = 600.0;
  localparam real LLR_GAP_NS  = 100.0;
  localparam int  ERROR_LIMIT = 200;

  // Every port has closed from a flop this long after the pins fall.
  localparam real CLOSED_NS   = 40.0;

  localparam logic [15:0] LOST_TAG    = 16'h1A5E;
  localparam logic [15:0] LOADED_TAG  = 16'h2B6F;
  localparam logic [2:0]  NO_LLR      = 3'd3;

  // ============================================================================
  // Ports of the block
  // ============================================================================

  logic         clk_core      = 1'b0;
  logic         clk_fab       = 1'b0;
  logic         clk_llr       = 1'b0;
  logic         clk_scan      = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_fab_n     = 1'b0;
  logic         rst_llr_n     = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  logic [255:0] fab_in_tdata  = '0;
  logic         fab_in_tuser  = 1'b0;
  logic         fab_in_tlast  = 1'b0;
  logic         fab_in_tvalid = 1'b0;
  logic         fab_in_tready;

  logic [31:0]  cpl_tdata;
  logic         cpl_tvalid;
  logic         cpl_tready    = 1'b1;

  logic [47:0]  llr_tdata     = '0;
  logic [18:0]  llr_tuser     = '0;
  logic         llr_tlast     = 1'b0;
  logic         llr_tvalid    = 1'b0;
  logic         llr_tready;

  logic [127:0] prg_tdata;
  logic [17:0]  prg_tuser;
  logic         prg_tlast;
  logic         prg_tvalid;
  logic         prg_tready    = 1'b1;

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

  // First edges are offset so that no two clocks share an edge, which keeps
  // the zero-delay gate netlist free of races between domains.
  initial begin
    #0.3;
    forever begin
      clk_core = 1'b1;
      #(CORE_HALF);
      clk_core = 1'b0;
      #(CORE_HALF);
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
  // Output monitors
  // ============================================================================

  typedef enum int {
    FAB_IN_TREADY,
    CPL_TVALID,
    CPL_TDATA,
    LLR_TREADY,
    PRG_TVALID,
    PRG_TLAST,
    PRG_TUSER,
    SIGNALS
  } signal_t;

  function automatic string signal_name(signal_t signal);
    case (signal)
      FAB_IN_TREADY: return "fab_in_tready";
      CPL_TVALID:    return "cpl_tvalid";
      CPL_TDATA:     return "cpl_tdata";
      LLR_TREADY:    return "llr_tready";
      PRG_TVALID:    return "prg_tvalid";
      PRG_TLAST:     return "prg_tlast";
      default:       return "prg_tuser";
    endcase
  endfunction

  bit      checking = 1'b0;
  int      errors   = 0;
  int      unknown_count [SIGNALS];
  realtime first_unknown [SIGNALS];
  realtime last_unknown  [SIGNALS];

  int core_cycles;
  int fab_cycles;
  int llr_cycles;

  bit fab_in_tready_high;
  bit llr_tready_high;
  bit cpl_tvalid_high;

  function automatic void unknown(signal_t signal, logic [127:0] value);
    errors++;
    if (unknown_count[signal] == 0) begin
      first_unknown[signal] = $realtime;
      $display("XCHECK ERROR %0.3f ns: %s is %h", $realtime, signal_name(signal), value);
    end
    last_unknown[signal] = $realtime;
    unknown_count[signal]++;
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(prg_tvalid))
        unknown(PRG_TVALID, 128'(prg_tvalid));
      if ($isunknown(prg_tlast))
        unknown(PRG_TLAST, 128'(prg_tlast));
      if (prg_tvalid === 1'b1 && $isunknown(prg_tuser))
        unknown(PRG_TUSER, 128'(prg_tuser));
    end
  end

  always @(posedge clk_fab) begin
    if (checking) begin
      fab_cycles++;
      if ($isunknown(fab_in_tready))
        unknown(FAB_IN_TREADY, 128'(fab_in_tready));
      if ($isunknown(cpl_tvalid))
        unknown(CPL_TVALID, 128'(cpl_tvalid));
      if (cpl_tvalid === 1'b1 && $isunknown(cpl_tdata))
        unknown(CPL_TDATA, 128'(cpl_tdata));
      fab_in_tready_high |= fab_in_tready === 1'b1;
      cpl_tvalid_high    |= cpl_tvalid === 1'b1;
    end
  end

  always @(posedge clk_llr) begin
    if (checking) begin
      llr_cycles++;
      if ($isunknown(llr_tready))
        unknown(LLR_TREADY, 128'(llr_tready));
      llr_tready_high |= llr_tready === 1'b1;
    end
  end

  // ============================================================================
  // Completions
  // ============================================================================

  bit          completion_seen = 1'b0;
  logic [31:0] completion;

  always @(posedge clk_fab) begin
    if (cpl_tvalid === 1'b1 && cpl_tready && !completion_seen) begin
      completion_seen = 1'b1;
      completion      = cpl_tdata;
      $display("XCHECK %0.3f ns: completion tag %h status %0d", $realtime,
               cpl_tdata[15:0], cpl_tdata[18:16]);
    end
  end

  // ============================================================================
  // Stimulus
  // ============================================================================

  task automatic send_fab(input logic [255:0] data, input string what);
    realtime started;
    @(negedge clk_fab);
    fab_in_tdata  = data;
    fab_in_tuser  = 1'b1;
    fab_in_tlast  = 1'b1;
    fab_in_tvalid = 1'b1;
    started       = $realtime;
    do begin
      @(posedge clk_fab);
      if ($realtime - started > TIMEOUT_NS) begin
        $display("XCHECK ERROR %0.3f ns: %s not accepted on fab_in", $realtime, what);
        errors++;
        break;
      end
    end while (fab_in_tready !== 1'b1);
    if (fab_in_tready === 1'b1)
      $display("XCHECK %0.3f ns: %s accepted", $realtime, what);
    @(negedge clk_fab);
    fab_in_tvalid = 1'b0;
    fab_in_tuser  = 1'b0;
    fab_in_tlast  = 1'b0;
    fab_in_tdata  = '0;
  endtask

  // First beat of the second request's page. The first request is then
  // judged lost, which brings out a NO_LLR completion without a whole page.
  task automatic send_llr_first_beat();
    realtime started;
    @(negedge clk_llr);
    llr_tuser  = {1'b1, 2'd0, LOADED_TAG};
    llr_tlast  = 1'b0;
    llr_tvalid = 1'b1;
    started    = $realtime;
    do begin
      @(posedge clk_llr);
      if ($realtime - started > TIMEOUT_NS) begin
        $display("XCHECK ERROR %0.3f ns: LLR beat not accepted", $realtime);
        errors++;
        break;
      end
    end while (llr_tready !== 1'b1);
    if (llr_tready === 1'b1)
      $display("XCHECK %0.3f ns: LLR beat accepted", $realtime);
    @(negedge clk_llr);
    llr_tvalid = 1'b0;
    llr_tuser  = '0;
  endtask

  logic [255:0] configuration;
  logic [255:0] lost_request;
  logic [255:0] loaded_request;
  real          run_ns = 1000.0;

  initial begin
    configuration        = '0;
    configuration[7:0]   = 8'h02;
    configuration[35:32] = 4'd8;
    configuration[41:40] = 2'd1;

    lost_request          = '0;
    lost_request[7:0]     = 8'h01;
    lost_request[31:16]   = LOST_TAG;
    loaded_request        = lost_request;
    loaded_request[31:16] = LOADED_TAG;

    // Power-on reset
    #(CLOSED_NS);
    checking = 1'b1;
    #(RESET_NS - CLOSED_NS);
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    rst_llr_n  = 1'b1;

    // Traffic
    send_fab(configuration, "configuration packet");
    send_fab(lost_request, "first merge request");
    send_fab(loaded_request, "second merge request");
    #(LLR_GAP_NS);
    send_llr_first_beat();
  end

  initial begin
    if (!$value$plusargs("run_ns=%f", run_ns))
      run_ns = 1000.0;
    // A design that stays unknown is stopped early, because a gate netlist
    // full of unknowns runs many times slower.
    fork
      #(RESET_NS + run_ns);
      wait (errors >= ERROR_LIMIT);
    join_any
    checking = 1'b0;

    // Verdict
    $display("XCHECK cycles checked: clk_core %0d, clk_fab %0d, clk_llr %0d",
             core_cycles, fab_cycles, llr_cycles);
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_count[signal] > 0)
        $display("XCHECK ERROR %s unknown at %0d samples from %0.3f ns to %0.3f ns",
                 signal_name(signal_t'(signal)), unknown_count[signal], first_unknown[signal],
                 last_unknown[signal]);
    end
    // Handshakes that never moved would leave the check empty.
    if (errors >= ERROR_LIMIT) begin
      $display("XCHECK stopped at %0.3f ns after %0d errors", $realtime, errors);
    end else begin
      if (!fab_in_tready_high) begin
        $display("XCHECK ERROR fab_in_tready never rose");
        errors++;
      end
      if (!llr_tready_high) begin
        $display("XCHECK ERROR llr_tready never rose");
        errors++;
      end
      if (!cpl_tvalid_high || !completion_seen) begin
        $display("XCHECK ERROR no completion for the first request");
        errors++;
      end else if (completion[15:0] !== LOST_TAG || completion[18:16] !== NO_LLR) begin
        $display("XCHECK ERROR completion %h is not NO_LLR for tag %h", completion, LOST_TAG);
        errors++;
      end
    end

    if (errors > 0) begin
      $display("XCHECK FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
