// ----------------------------------------------------------------------------
// dcmp_decoder.sv  Decoder tile: front end, copy engine, CRC lane
// ----------------------------------------------------------------------------

module dcmp_decoder
  import dcmp_pkg::*;
(
  // Clock, reset and test
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [4:0]             scan_in,
  output logic [4:0]             scan_out,

  // Descriptor
  input  logic                   desc_valid,
  input  logic [SEQ_BITS-1:0]    desc_seq,
  input  logic [1:0]             desc_tid,
  input  logic                   desc_uncompressed,
  input  logic [LENGTH_BITS-1:0] desc_length,
  input  logic [4:0]             desc_offset,
  input  logic                   desc_crc_enable,
  input  logic                   desc_drop_errors,
  output logic                   desc_ready,

  // Input buffer write
  input  logic                   ib_wr_valid,
  input  logic [255:0]           ib_wr_data,
  input  logic [5:0]             ib_wr_bytes,
  input  logic                   ib_wr_truncated,
  output logic                   ib_wr_credit,

  // Result
  output logic                   res_valid,
  output logic [SEQ_BITS-1:0]    res_seq,
  output logic [1:0]             res_tid,
  output logic [LENGTH_BITS-1:0] res_length,
  output logic [2:0]             res_cause,
  output logic                   res_has_data,
  input  logic                   res_credit,

  // Drain
  output logic                   drain_valid,
  output logic [255:0]           drain_data,
  output logic                   drain_last,
  input  logic                   drain_credit
);

  // Command FIFO entries, equal to the front end's credits
  localparam int COMMAND_DEPTH = 10;

  logic     decoder_clk;
  logic     crc_clk;
  logic     decoder_enable;
  logic     frontend_active;
  logic     engine_active;
  logic     crc_active;
  logic     frontend_cmd_valid;
  command_t frontend_cmd;
  logic     frontend_credit;
  logic     engine_credit;

  logic     cmd_stage1_valid_q;
  logic     cmd_stage2_valid_q;
  command_t cmd_stage1_q;
  command_t cmd_stage2_q;
  logic     credit_stage1_q;
  logic     credit_stage2_q;

  logic     frontend_rst;
  logic     crossing_rst;
  logic     engine_rst;
  logic     crc_rst;
  logic     decoder_gate_rst;
  logic     crc_gate_rst;

  // Scan chains are stitched during implementation
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Reset stages, on the ungated clock. Each clock gate's enable takes the
  // reset from a stage of its own, which is asserted in exactly the cycles
  // in which the stages of the units behind the gate are.
  dcmp_reset_stage u_frontend_reset (
    .clk       (core_clk),
    .rst_in    (core_rst),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (frontend_rst)
  );

  dcmp_reset_stage u_crossing_reset (
    .clk       (core_clk),
    .rst_in    (core_rst),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (crossing_rst)
  );

  dcmp_reset_stage u_engine_reset (
    .clk       (core_clk),
    .rst_in    (core_rst),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (engine_rst)
  );

  dcmp_reset_stage u_crc_reset (
    .clk       (core_clk),
    .rst_in    (core_rst),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (crc_rst)
  );

  dcmp_reset_stage u_decoder_gate_reset (
    .clk       (core_clk),
    .rst_in    (core_rst),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (decoder_gate_rst)
  );

  dcmp_reset_stage u_crc_gate_reset (
    .clk       (core_clk),
    .rst_in    (core_rst),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (crc_gate_rst)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The descriptor and row inputs end at the front end's receive registers
  // on the free-running clock, whose valid flags keep the gate open. Commands
  // and credits still in the crossing keep the clock running, and so do
  // credits not yet returned.
  assign decoder_enable = frontend_active
                        | engine_active
                        | cmd_stage1_valid_q
                        | cmd_stage2_valid_q
                        | credit_stage1_q
                        | credit_stage2_q
                        | decoder_gate_rst;

  dcmp_clock_gate u_decoder_gate (
    .clk         (core_clk),
    .enable      (decoder_enable),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  dcmp_clock_gate u_crc_gate (
    .clk         (core_clk),
    .enable      (crc_active | crc_gate_rst),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  // ==========================================================================
  // Tag front end
  // ==========================================================================

  dcmp_tag_frontend #(
    .CREDITS (COMMAND_DEPTH)
  ) u_frontend (
    .clk                    (decoder_clk),
    .receive_clk            (core_clk),
    .rst                    (frontend_rst),
    .active                 (frontend_active),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .desc_seq               (desc_seq),
    .desc_tid               (desc_tid),
    .desc_uncompressed      (desc_uncompressed),
    .desc_length            (desc_length),
    .desc_offset            (desc_offset),
    .desc_crc_enable        (desc_crc_enable),
    .desc_drop_errors       (desc_drop_errors),
    .ib_wr_valid            (ib_wr_valid),
    .ib_wr_data             (ib_wr_data),
    .ib_wr_bytes            (ib_wr_bytes),
    .ib_wr_truncated        (ib_wr_truncated),
    .ib_wr_credit           (ib_wr_credit),
    .cmd_valid              (frontend_cmd_valid),
    .cmd                    (frontend_cmd),
    .credit_return          (frontend_credit)
  );

  // ==========================================================================
  // Command crossing, two stages each way
  // ==========================================================================

  always_ff @(posedge decoder_clk) begin
    if (crossing_rst) begin
      cmd_stage1_valid_q <= 1'b0;
      cmd_stage2_valid_q <= 1'b0;
      credit_stage1_q    <= 1'b0;
      credit_stage2_q    <= 1'b0;
    end else begin
      cmd_stage1_valid_q <= frontend_cmd_valid;
      cmd_stage2_valid_q <= cmd_stage1_valid_q;
      credit_stage1_q    <= engine_credit;
      credit_stage2_q    <= credit_stage1_q;
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (frontend_cmd_valid) begin
      cmd_stage1_q <= frontend_cmd;
    end
    if (cmd_stage1_valid_q) begin
      cmd_stage2_q <= cmd_stage1_q;
    end
  end

  assign frontend_credit = credit_stage2_q;

  // ==========================================================================
  // Copy engine and CRC lane
  // ==========================================================================

  dcmp_copy_engine #(
    .CMD_DEPTH (COMMAND_DEPTH)
  ) u_engine (
    .clk             (decoder_clk),
    .crc_clk         (crc_clk),
    .rst             (engine_rst),
    .crc_rst         (crc_rst),
    .active          (engine_active),
    .crc_active      (crc_active),
    .cmd_valid       (cmd_stage2_valid_q),
    .cmd             (cmd_stage2_q),
    .credit_return   (engine_credit),
    .res_valid       (res_valid),
    .res_seq         (res_seq),
    .res_tid         (res_tid),
    .res_length      (res_length),
    .res_cause       (res_cause),
    .res_has_data    (res_has_data),
    .res_credit      (res_credit),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .drain_last      (drain_last),
    .drain_credit    (drain_credit)
  );

endmodule
