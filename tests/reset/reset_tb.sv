// ----------------------------------------------------------------------------
// reset_tb.sv  Control outputs from an unknown start through resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

  localparam realtime CORE_PERIOD       = 0.9;
  localparam realtime FAB_PERIOD        = 1.0;
  localparam int      RESET_CYCLES      = 8;
  localparam int      CORE_FALL_BOUND   = 3;
  localparam int      FABRIC_FALL_BOUND = 3;
  localparam int      KNOWN_CYCLES      = 200;

  // Decoder count from the define that the design description sets
`ifdef DCMP_NUM_DECODERS
  localparam int      DECODERS          = `DCMP_NUM_DECODERS;
`else
  localparam int      DECODERS          = 2;
`endif
  localparam int      SCAN_WIDTH        = 8 + 5 * DECODERS;

  // ==========================================================================
  // Clocks, ports and the block
  // ==========================================================================

  logic         core_clk      = 0;
  logic         fab_clk       = 0;
  logic         core_rst_n    = 0;
  logic         fab_rst_n     = 0;
  logic [255:0] s_axis_tdata  = '0;
  logic [31:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 0;
  logic [1:0]   s_axis_tid    = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic [3:0]   s_axis_room;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tid;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1;
  logic [543:0] fab_in_data   = '0;
  logic         fab_in_valid  = 0;
  logic [543:0] fab_out_data;
  logic         fab_out_valid;
  logic         scan_en       = 0;
  logic         scan_mode     = 0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2)  fab_clk  = ~fab_clk;

  chameleon_dcmp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_room   (s_axis_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .fab_in_data   (fab_in_data),
    .fab_in_valid  (fab_in_valid),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed;
  int failed;

  task automatic report(string item, int errors, string detail);
    if (errors == 0) begin
      $display("PASS %s", item);
      passed++;
    end
    else begin
      $display("FAIL %s: %0d bad cycles, first %s", item, errors, detail);
      failed++;
    end
  endtask

  // ==========================================================================
  // Output checks, sampled between rising edges
  // ==========================================================================

  function automatic bit core_unknown();
    return $isunknown({s_axis_tready, s_axis_room, m_axis_tvalid, scan_out});
  endfunction

  function automatic bit core_in_reset_state();
    return s_axis_tready === 1'b0 && s_axis_room === 4'b0 && m_axis_tvalid === 1'b0;
  endfunction

  function automatic bit fabric_unknown();
    return $isunknown({fab_out_valid, scan_out});
  endfunction

  function automatic string core_state();
    return $sformatf("at %0.0f ps: tready %b room %b tvalid %b scan_out %h",
                     $realtime * 1000, s_axis_tready, s_axis_room, m_axis_tvalid, scan_out);
  endfunction

  function automatic string fabric_state();
    return $sformatf("at %0.0f ps: fab_out_valid %b scan_out %h",
                     $realtime * 1000, fab_out_valid, scan_out);
  endfunction

  // Core reset, low for RESET_CYCLES rising edges from a falling edge or
  // from time 0; the outputs must hold their reset values from the
  // CORE_FALL_BOUND-th edge on
  task automatic core_reset(string item, bit power_on);
    int    errors;
    string detail;
    errors = 0;
    if (!power_on)
      @(negedge core_clk);
    core_rst_n = 0;
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle >= CORE_FALL_BOUND && !core_in_reset_state()) begin
        if (errors == 0)
          detail = $sformatf("edge %0d of reset %s", cycle, core_state());
        errors++;
      end
    end
    core_rst_n = 1;
    report($sformatf("%s: tready, room and tvalid low from edge %0d of core reset", item, CORE_FALL_BOUND),
           errors, detail);
  endtask

  task automatic fabric_reset(string item, bit power_on);
    int    errors;
    string detail;
    errors = 0;
    if (!power_on)
      @(negedge fab_clk);
    fab_rst_n = 0;
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge fab_clk);
      if (cycle >= FABRIC_FALL_BOUND && fab_out_valid !== 1'b0) begin
        if (errors == 0)
          detail = $sformatf("edge %0d of reset %s", cycle, fabric_state());
        errors++;
      end
    end
    fab_rst_n = 1;
    report($sformatf("%s: fab_out_valid low from edge %0d of fabric reset", item, FABRIC_FALL_BOUND),
           errors, detail);
  endtask

  task automatic core_known(string item, int cycles);
    int    errors;
    string detail;
    errors = 0;
    repeat (cycles) begin
      @(negedge core_clk);
      if (core_unknown()) begin
        if (errors == 0)
          detail = core_state();
        errors++;
      end
    end
    report($sformatf("%s: core control outputs known for %0d cycles", item, cycles), errors, detail);
  endtask

  task automatic fabric_known(string item, int cycles);
    int    errors;
    string detail;
    errors = 0;
    repeat (cycles) begin
      @(negedge fab_clk);
      if (fabric_unknown()) begin
        if (errors == 0)
          detail = fabric_state();
        errors++;
      end
    end
    report($sformatf("%s: fabric control outputs known for %0d cycles", item, cycles), errors, detail);
  endtask

  // Idle levels after a core reset: ready, room in every context, no output
  task automatic core_idle(string item);
    int    errors;
    string detail;
    errors = 0;
    @(negedge core_clk);
    if (s_axis_tready !== 1'b1 || s_axis_room !== 4'hf || m_axis_tvalid !== 1'b0) begin
      detail = core_state();
      errors++;
    end
    report({item, ": idle levels tready 1, room f, tvalid 0"}, errors, detail);
  endtask

  // Pass-through valid follows its input once the fabric is out of reset
  task automatic fabric_follows(string item, logic level);
    int    errors;
    string detail;
    errors = 0;
    @(negedge fab_clk);
    fab_in_valid = level;
    repeat (4) @(negedge fab_clk);
    if (fab_out_valid !== level) begin
      detail = fabric_state();
      errors++;
    end
    report($sformatf("%s: fab_out_valid follows fab_in_valid %b", item, level), errors, detail);
  endtask

  // Flops start unknown, so the outputs are unknown before the reset acts
  task automatic unknown_start(string item);
    string detail;
    @(negedge core_clk);
    detail = core_state();
    report({item, ": core control outputs unknown before the reset acts"},
           core_unknown() ? 0 : 1, detail);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $display("Reset check, core_clk %0.1f ns, fab_clk %0.1f ns", CORE_PERIOD, FAB_PERIOD);

    // Both resets from power-on, every flop unknown
    fork
      unknown_start("power-on");
      begin
        core_reset("power-on", 1);
        core_known("power-on", KNOWN_CYCLES);
      end
      begin
        fabric_reset("power-on", 1);
        fabric_known("power-on", KNOWN_CYCLES);
      end
    join

    // Idle without traffic
    fork
      core_idle("idle");
      core_known("idle", KNOWN_CYCLES);
      fabric_known("idle", KNOWN_CYCLES);
    join

    // Core reset alone, the fabric carrying valid beats
    fabric_follows("before core reset", 1'b1);
    fork
      begin
        core_reset("core alone", 0);
        core_known("core alone", KNOWN_CYCLES);
        core_idle("core alone");
      end
      fabric_known("during core reset", KNOWN_CYCLES);
    join

    // Fabric reset alone, valid held high at its input
    fork
      begin
        fabric_reset("fabric alone", 0);
        fabric_known("fabric alone", KNOWN_CYCLES);
        fabric_follows("after fabric reset", 1'b1);
      end
      core_known("during fabric reset", KNOWN_CYCLES);
    join

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("reset check failed");
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("reset check did not finish");
    $finish;
  end

endmodule
