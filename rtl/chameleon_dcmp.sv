// ----------------------------------------------------------------------------
// chameleon_dcmp.sv  Top level of the decompression slice
// ----------------------------------------------------------------------------

module chameleon_dcmp
  import dcmp_pkg::*;
#(
  parameter int NUM_DECODERS = dcmp_pkg::NUM_DECODERS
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

  // Test: six core chains, five a decoder, then two fabric chains
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [8+5*NUM_DECODERS-1:0]    scan_in,
  output logic [8+5*NUM_DECODERS-1:0]    scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic fab_rst;
  logic parser_rst;
  logic reorder_rst;

  // The core reset feeds only the register stages below and the tiles'
  // stages, each bypassed in scan mode by the pin, so the synchronizer keeps
  // no bypass of its own: synthesis merged that mux into a stage's input,
  // where the raw pin then reached the stage flop structurally.
  dcmp_sync2 #(
    .SCAN_BYPASS (1'b0)
  ) u_core_reset (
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
  // the clock gates' enables. Each stage keeps the scan bypass. The decoder
  // tiles hold their own stages.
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
  logic [SEQ_BITS-1:0]                      desc_seq;
  logic [1:0]                               desc_tid;
  logic                                     desc_uncompressed;
  logic [LENGTH_BITS-1:0]                   desc_length;
  logic [4:0]                               desc_offset;
  logic                                     desc_crc_enable;
  logic                                     desc_drop_errors;
  logic [NUM_DECODERS-1:0]                  ib_wr_valid;
  logic [255:0]                             ib_wr_data;
  logic [5:0]                               ib_wr_bytes;
  logic                                     ib_wr_truncated;
  logic [NUM_DECODERS-1:0]                  ib_wr_credit;
  logic                                     ferr_valid;
  logic                                     ferr_ready;
  logic [SEQ_BITS-1:0]                      ferr_seq;
  logic [1:0]                               ferr_tid;
  logic [2:0]                               ferr_cause;
  logic                                     seq_release;
  logic [NUM_DECODERS-1:0]                  window_clear;
  logic [NUM_DECODERS-1:0][SEQ_BITS-1:0]    window_clear_seq;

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
    .ib_wr_data        (ib_wr_data),
    .ib_wr_bytes       (ib_wr_bytes),
    .ib_wr_truncated   (ib_wr_truncated),
    .ib_wr_credit      (ib_wr_credit),
    .ferr_valid        (ferr_valid),
    .ferr_ready        (ferr_ready),
    .ferr_seq          (ferr_seq),
    .ferr_tid          (ferr_tid),
    .ferr_cause        (ferr_cause),
    .seq_release       (seq_release),
    .window_clear      (window_clear),
    .window_clear_seq  (window_clear_seq)
  );

  // ==========================================================================
  // Decoder tiles
  // ==========================================================================

  logic [NUM_DECODERS-1:0]                  res_valid;
  logic [NUM_DECODERS-1:0][SEQ_BITS-1:0]    res_seq;
  logic [NUM_DECODERS-1:0][1:0]             res_tid;
  logic [NUM_DECODERS-1:0][LENGTH_BITS-1:0] res_length;
  logic [NUM_DECODERS-1:0][2:0]             res_cause;
  logic [NUM_DECODERS-1:0]                  res_has_data;
  logic [NUM_DECODERS-1:0]                  res_credit;
  logic [NUM_DECODERS-1:0]                  drain_valid;
  logic [NUM_DECODERS-1:0][255:0]           drain_data;
  logic [NUM_DECODERS-1:0]                  drain_last;
  logic [NUM_DECODERS-1:0]                  drain_credit;
  logic [NUM_DECODERS-1:0][4:0]             tile_scan_out;

  for (genvar decoder = 0; decoder < NUM_DECODERS; decoder++) begin : g_decoder
    dcmp_decoder u_decoder (
      .core_clk          (core_clk),
      .core_rst          (core_rst),
      .core_rst_n        (core_rst_n),
      .scan_en           (scan_en),
      .scan_mode         (scan_mode),
      .scan_in           (scan_in[6 + 5 * decoder +: 5]),
      .scan_out          (tile_scan_out[decoder]),
      .desc_valid        (desc_valid[decoder]),
      .desc_seq          (desc_seq),
      .desc_tid          (desc_tid),
      .desc_uncompressed (desc_uncompressed),
      .desc_length       (desc_length),
      .desc_offset       (desc_offset),
      .desc_crc_enable   (desc_crc_enable),
      .desc_drop_errors  (desc_drop_errors),
      .desc_ready        (desc_ready[decoder]),
      .ib_wr_valid       (ib_wr_valid[decoder]),
      .ib_wr_data        (ib_wr_data),
      .ib_wr_bytes       (ib_wr_bytes),
      .ib_wr_truncated   (ib_wr_truncated),
      .ib_wr_credit      (ib_wr_credit[decoder]),
      .res_valid         (res_valid[decoder]),
      .res_seq           (res_seq[decoder]),
      .res_tid           (res_tid[decoder]),
      .res_length        (res_length[decoder]),
      .res_cause         (res_cause[decoder]),
      .res_has_data      (res_has_data[decoder]),
      .res_credit        (res_credit[decoder]),
      .drain_valid       (drain_valid[decoder]),
      .drain_data        (drain_data[decoder]),
      .drain_last        (drain_last[decoder]),
      .drain_credit      (drain_credit[decoder])
    );
  end

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================

  logic [255:0] release_data;
  logic [31:0]  release_keep;
  logic         release_last;
  logic [1:0]   release_tid;
  logic [3:0]   release_user;
  logic         release_valid;
  logic         release_ready;

  dcmp_reorder_buffer #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_reorder (
    .clk              (core_clk),
    .rst              (reorder_rst),
    .res_valid        (res_valid),
    .res_seq          (res_seq),
    .res_tid          (res_tid),
    .res_length       (res_length),
    .res_cause        (res_cause),
    .res_has_data     (res_has_data),
    .res_credit       (res_credit),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_last       (drain_last),
    .drain_credit     (drain_credit),
    .ferr_valid       (ferr_valid),
    .ferr_ready       (ferr_ready),
    .ferr_seq         (ferr_seq),
    .ferr_tid         (ferr_tid),
    .ferr_cause       (ferr_cause),
    .seq_release      (seq_release),
    .window_clear     (window_clear),
    .window_clear_seq (window_clear_seq),
    .m_axis_tdata     (release_data),
    .m_axis_tkeep     (release_keep),
    .m_axis_tlast     (release_last),
    .m_axis_tid       (release_tid),
    .m_axis_tuser     (release_user),
    .m_axis_tvalid    (release_valid),
    .m_axis_tready    (release_ready)
  );

  // Output stream register
  //
  // m_axis_tready selects in the east band's output register alone, not in
  // the release control, which the tiles' credits pull towards the middle of
  // the block at four decoders.
  dcmp_stream_register #(
    .WIDTH (295)
  ) u_output_register (
    .clk       (core_clk),
    .rst       (reorder_rst),
    .in_data   ({release_user, release_tid, release_last, release_keep, release_data}),
    .in_valid  (release_valid),
    .in_ready  (release_ready),
    .out_data  ({m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready)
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
