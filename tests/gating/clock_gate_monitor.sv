// ----------------------------------------------------------------------------
// clock_gate_monitor.sv  Decoder tile clock gates against the tile's traffic
// ----------------------------------------------------------------------------

// A transfer is captured at the next edge and can open the gate for the edge
// after it, so an idle tile is judged from its second quiet cycle on
module clock_gate_monitor #(
  parameter int SETTLE_CYCLES = 2
) (
  input logic core_clk,
  input logic core_rst,
  input logic core_rst_n,
  input logic scan_en,
  input logic scan_mode,
  input logic decoder_clk,
  input logic crc_clk,
  input logic desc_valid,
  input logic desc_ready,
  input logic ib_wr_valid,
  input logic ib_wr_credit,
  input logic res_valid,
  input logic res_has_data,
  input logic res_credit,
  input logic drain_valid,
  input logic drain_last,
  input logic drain_credit
);

  // Channel counts, as the top keeps them. The tile holds no chunk and owes
  // no credit when all are zero and desc_ready is high.
  int   chunks_held;
  int   drains_owed;
  int   rows_held;
  int   results_out;
  int   drain_rows_out;

  int   idle_cycles;
  int   functional_cycles;
  logic stage_q;
  logic unit_reset;
  logic reset_seen = 1'b0;
  logic reset_at_edge;
  logic functional_at_edge;
  logic settled_at_edge;
  logic transfer;
  logic counts_clear;

  int   decoder_edges;
  int   crc_edges;
  int   decoder_edges_seen;
  int   crc_edges_seen;
  logic decoder_pulsed;
  logic crc_pulsed;
  int   idle_edges_checked;
  int   reset_edges_checked;

  // ==========================================================================
  // Reset of the tile's units
  // ==========================================================================

  // Same stage as each unit's, on the free-running clock
  always_ff @(posedge core_clk) begin
    stage_q <= core_rst;
  end

  assign unit_reset = scan_mode ? !core_rst_n : stage_q;

  // ==========================================================================
  // Channel counts
  // ==========================================================================

  // A reset clears both ends of every channel in the same cycles
  always_ff @(posedge core_clk) begin
    if (unit_reset) begin
      chunks_held    <= 0;
      drains_owed    <= 0;
      rows_held      <= 0;
      results_out    <= 0;
      drain_rows_out <= 0;
    end else begin
      chunks_held    <= chunks_held + int'(desc_valid) - int'(res_valid);
      drains_owed    <= drains_owed + int'(res_valid && res_has_data) - int'(drain_valid && drain_last);
      rows_held      <= rows_held + int'(ib_wr_valid) - int'(ib_wr_credit);
      results_out    <= results_out + int'(res_valid) - int'(res_credit);
      drain_rows_out <= drain_rows_out + int'(drain_valid) - int'(drain_credit);
    end
  end

  assign transfer = desc_valid || ib_wr_valid || ib_wr_credit || res_valid || res_credit ||
                    drain_valid || drain_credit;

  assign counts_clear = desc_ready && (chunks_held == 0) && (drains_owed == 0) && (rows_held == 0) &&
                        (results_out == 0) && (drain_rows_out == 0);

  // ==========================================================================
  // Idle time in functional mode
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (scan_en || scan_mode) begin
      functional_cycles <= 0;
    end else begin
      functional_cycles <= functional_cycles + 1;
    end

    if (unit_reset) begin
      reset_seen <= 1'b1;
    end

    if (unit_reset || !reset_seen || transfer || !counts_clear || scan_en || scan_mode) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end

    // Conditions under which this edge of core_clk was gated
    reset_at_edge      <= unit_reset;
    functional_at_edge <= !scan_en && !scan_mode && (functional_cycles >= 2);
    settled_at_edge    <= (idle_cycles >= SETTLE_CYCLES) && !unit_reset && !scan_en && !scan_mode;
  end

  // ==========================================================================
  // Gated clock edges, judged half a cycle after each core_clk edge
  // ==========================================================================

  always @(posedge decoder_clk) begin
    decoder_edges <= decoder_edges + 1;
  end

  always @(posedge crc_clk) begin
    crc_edges <= crc_edges + 1;
  end

  always @(negedge core_clk) begin
    decoder_pulsed     = (decoder_edges != decoder_edges_seen);
    crc_pulsed         = (crc_edges != crc_edges_seen);
    decoder_edges_seen = decoder_edges;
    crc_edges_seen     = crc_edges;

    if (functional_at_edge && reset_at_edge) begin
      reset_edges_checked++;
    end

    if (functional_at_edge && settled_at_edge) begin
      idle_edges_checked++;
    end

    // Every gated flop sees each cycle of its unit's reset
    if (functional_at_edge && reset_at_edge && !(decoder_pulsed && crc_pulsed)) begin
      $error("%m: a gated clock stopped while the units were in reset (decoder %0d, CRC lane %0d) at %t",
             decoder_pulsed, crc_pulsed, $realtime);
    end

    // No edge while the tile is idle
    if (functional_at_edge && settled_at_edge && (decoder_pulsed || crc_pulsed)) begin
      $error("%m: a gated clock ran while the tile was idle (decoder %0d, CRC lane %0d) at %t",
             decoder_pulsed, crc_pulsed, $realtime);
    end
  end

  // Edges judged, so that a run in which the monitor saw nothing shows
  final begin
    $display("GATING %m reset_edges=%0d idle_edges=%0d", reset_edges_checked, idle_edges_checked);
  end

endmodule

// The sign-off bench may not reach inside the design, so this binding is
// read only by the project's own gating check
bind dcmp_decoder clock_gate_monitor u_clock_gate_monitor (.*);
