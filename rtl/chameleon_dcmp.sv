// ----------------------------------------------------------------------------
// chameleon_dcmp.sv  Top level of the decompression slice
// ----------------------------------------------------------------------------

module chameleon_dcmp
  import dcmp_pkg::*;
#(
  parameter int NUM_DECODERS = 2
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // Input stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tid,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [3:0]   s_axis_room,

  // Output stream
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tid,
  output logic [3:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Pass-through bus
  input  logic [543:0] fab_in_data,
  input  logic         fab_in_valid,
  output logic [543:0] fab_out_data,
  output logic         fab_out_valid,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // Command FIFO entries, equal to the front end's credits
  localparam int COMMAND_DEPTH = 10;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic fab_rst;
  logic parser_rst;
  logic reorder_rst;

  dcmp_sync2 u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  dcmp_sync2 u_fabric_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst       (fab_rst)
  );

  // Each unit takes the synchronized core reset from a register stage of its
  // own, so that the long wires from the synchronizer end at flops and not at
  // the clock gates' enables. Each stage keeps the scan bypass. The decoders'
  // stages are in their own block below.
  dcmp_reset_stage u_parser_reset (
    .clk       (core_clk),
    .rst_in    (core_rst),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (parser_rst)
  );

  dcmp_reset_stage u_reorder_reset (
    .clk       (core_clk),
    .rst_in    (core_rst),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (reorder_rst)
  );

  // Scan chains are stitched during implementation
  assign scan_out = '0;

  // ==========================================================================
  // Chunk parser
  // ==========================================================================

  logic [NUM_DECODERS-1:0]                  desc_valid;
  logic [NUM_DECODERS-1:0]                  desc_ready;
  logic [NUM_DECODERS-1:0][SEQ_BITS-1:0]    desc_seq;
  logic [NUM_DECODERS-1:0][1:0]             desc_tid;
  logic [NUM_DECODERS-1:0]                  desc_uncompressed;
  logic [NUM_DECODERS-1:0][LENGTH_BITS-1:0] desc_length;
  logic [NUM_DECODERS-1:0][4:0]             desc_offset;
  logic [NUM_DECODERS-1:0]                  desc_crc_enable;
  logic [NUM_DECODERS-1:0]                  desc_drop_errors;
  logic [NUM_DECODERS-1:0]                  ib_wr_valid;
  logic [NUM_DECODERS-1:0]                  ib_wr_ready;
  logic [NUM_DECODERS-1:0][255:0]           ib_wr_data;
  logic [NUM_DECODERS-1:0][5:0]             ib_wr_bytes;
  logic [NUM_DECODERS-1:0]                  ib_wr_truncated;
  logic                                     ferr_valid;
  logic                                     ferr_ready;
  logic [SEQ_BITS-1:0]                      ferr_seq;
  logic [1:0]                               ferr_tid;
  logic [2:0]                               ferr_cause;
  logic                                     seq_release;

  dcmp_chunk_parser #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_parser (
    .clk               (core_clk),
    .rst               (parser_rst),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tid        (s_axis_tid),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_room       (s_axis_room),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_seq          (desc_seq),
    .desc_tid          (desc_tid),
    .desc_uncompressed (desc_uncompressed),
    .desc_length       (desc_length),
    .desc_offset       (desc_offset),
    .desc_crc_enable   (desc_crc_enable),
    .desc_drop_errors  (desc_drop_errors),
    .ib_wr_valid       (ib_wr_valid),
    .ib_wr_ready       (ib_wr_ready),
    .ib_wr_data        (ib_wr_data),
    .ib_wr_bytes       (ib_wr_bytes),
    .ib_wr_truncated   (ib_wr_truncated),
    .ferr_valid        (ferr_valid),
    .ferr_ready        (ferr_ready),
    .ferr_seq          (ferr_seq),
    .ferr_tid          (ferr_tid),
    .ferr_cause        (ferr_cause),
    .seq_release       (seq_release)
  );

  // ==========================================================================
  // Decoders
  // ==========================================================================

  logic [NUM_DECODERS-1:0]                  res_valid;
  logic [NUM_DECODERS-1:0]                  res_ready;
  logic [NUM_DECODERS-1:0][SEQ_BITS-1:0]    res_seq;
  logic [NUM_DECODERS-1:0][1:0]             res_tid;
  logic [NUM_DECODERS-1:0][LENGTH_BITS-1:0] res_length;
  logic [NUM_DECODERS-1:0][2:0]             res_cause;
  logic [NUM_DECODERS-1:0]                  res_has_data;
  logic [NUM_DECODERS-1:0]                  drain_valid;
  logic [NUM_DECODERS-1:0]                  drain_ready;
  logic [NUM_DECODERS-1:0][255:0]           drain_data;
  logic [NUM_DECODERS-1:0]                  drain_last;

  for (genvar decoder = 0; decoder < NUM_DECODERS; decoder++) begin : g_decoder
    logic     decoder_clk;
    logic     crc_clk;
    logic     decoder_enable;
    logic     frontend_active;
    logic     engine_active;
    logic     crc_active;
    logic     ready_for_chunk;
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

    // Clock gates
    // Commands and credits still in the crossing keep the clock running
    assign decoder_enable = frontend_active
                          | engine_active
                          | desc_valid[decoder]
                          | ib_wr_valid[decoder]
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

    // Tag front end
    dcmp_tag_frontend #(
      .CREDITS (COMMAND_DEPTH)
    ) u_frontend (
      .clk                    (decoder_clk),
      .rst                    (frontend_rst),
      .active                 (frontend_active),
      .desc_valid             (desc_valid[decoder]),
      .desc_ready             (desc_ready[decoder]),
      .desc_seq               (desc_seq[decoder]),
      .desc_tid               (desc_tid[decoder]),
      .desc_uncompressed      (desc_uncompressed[decoder]),
      .desc_length            (desc_length[decoder]),
      .desc_offset            (desc_offset[decoder]),
      .desc_crc_enable        (desc_crc_enable[decoder]),
      .desc_drop_errors       (desc_drop_errors[decoder]),
      .ib_wr_valid            (ib_wr_valid[decoder]),
      .ib_wr_ready            (ib_wr_ready[decoder]),
      .ib_wr_data             (ib_wr_data[decoder]),
      .ib_wr_bytes            (ib_wr_bytes[decoder]),
      .ib_wr_truncated        (ib_wr_truncated[decoder]),
      .engine_ready_for_chunk (ready_for_chunk),
      .cmd_valid              (frontend_cmd_valid),
      .cmd                    (frontend_cmd),
      .credit_return          (frontend_credit)
    );

    // Command crossing, two stages each way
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

    // Copy engine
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
      .ready_for_chunk (ready_for_chunk),
      .res_valid       (res_valid[decoder]),
      .res_ready       (res_ready[decoder]),
      .res_seq         (res_seq[decoder]),
      .res_tid         (res_tid[decoder]),
      .res_length      (res_length[decoder]),
      .res_cause       (res_cause[decoder]),
      .res_has_data    (res_has_data[decoder]),
      .drain_valid     (drain_valid[decoder]),
      .drain_ready     (drain_ready[decoder]),
      .drain_data      (drain_data[decoder]),
      .drain_last      (drain_last[decoder])
    );
  end

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================

  dcmp_reorder_buffer #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_reorder (
    .clk           (core_clk),
    .rst           (reorder_rst),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_seq       (res_seq),
    .res_tid       (res_tid),
    .res_length    (res_length),
    .res_cause     (res_cause),
    .res_has_data  (res_has_data),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .ferr_valid    (ferr_valid),
    .ferr_ready    (ferr_ready),
    .ferr_seq      (ferr_seq),
    .ferr_tid      (ferr_tid),
    .ferr_cause    (ferr_cause),
    .seq_release   (seq_release),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  dcmp_fabric_pipe #(
    .WIDTH (544)
  ) u_fabric_pipe (
    .clk       (fab_clk),
    .rst       (fab_rst),
    .in_data   (fab_in_data),
    .in_valid  (fab_in_valid),
    .out_data  (fab_out_data),
    .out_valid (fab_out_valid)
  );

endmodule
