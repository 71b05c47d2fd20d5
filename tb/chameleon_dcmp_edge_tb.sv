// ----------------------------------------------------------------------------
// chameleon_dcmp_edge_tb.sv  Fault placement, reset entry and interleave bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module chameleon_dcmp_edge_tb;

  import bench_pkg::*;

  // ----------------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------------

  localparam real FABRIC_PERIOD_NS = 1.0;
  localparam real FABRIC_PHASE_NS  = 0.373;
  localparam int  WATCHDOG_CYCLES  = 40000;
  localparam int  RUN_CYCLE_LIMIT  = 400000;
  localparam int  RESET_CYCLES     = 8;
  localparam int  MAX_PRINTED      = 40;
  localparam int  CASE_TIMEOUT     = 1000;
  localparam int  CASE_QUIET       = 40;
  localparam int  REACH_EDGE       = 3;

  // Decoder count from the define that the design description sets for the
  // RTL too, since the bench can neither override nor read the parameter
`ifdef DCMP_NUM_DECODERS
  localparam int  DECODERS   = `DCMP_NUM_DECODERS;
`else
  localparam int  DECODERS   = 2;
`endif
  localparam int  SCAN_WIDTH = 8 + 5 * DECODERS;

  // Least bytes a cycle of the interleave run, 0 for a count without a bound
  localparam real INTERLEAVE_BOUND = (DECODERS == 4) ? 26.5 : (DECODERS == 2) ? 13.0 : 0.0;

  bench_random rng = new;
  string       test_name;
  int unsigned seed;
  real         core_period_ns;
  int          error_count;
  longint      cycle;

  // ----------------------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------------------

  logic         core_clk   = 0;
  logic         fab_clk    = 0;
  logic         core_rst_n = 0;
  logic         fab_rst_n  = 0;

  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tid;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [3:0]   s_axis_room;

  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tid;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1;

  logic [543:0] fab_in_data  = '0;
  logic         fab_in_valid = 0;
  logic [543:0] fab_out_data;
  logic         fab_out_valid;

  logic         scan_en   = 0;
  logic         scan_mode = 0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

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

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.9;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ----------------------------------------------------------------------------
  // Errors and summary
  // ----------------------------------------------------------------------------

  int beats_sent;
  int chunks_checked;
  int bytes_checked;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("ERROR t=%0.3fns cycle=%0d run=%s: %s", $realtime, cycle, test_name, message);
    if (error_count == MAX_PRINTED)
      $display("ERROR further errors are counted, not printed");
  endfunction

  task automatic finish_run(string note);
    $display("RUN %s decoders=%0d cycles=%0d beats_in=%0d chunks=%0d bytes=%0d errors=%0d %s",
             test_name, DECODERS, cycle, beats_sent, chunks_checked, bytes_checked,
             error_count, note);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Input sender
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   count;
    logic         last;
  } in_beat_t;

  in_beat_t   send_queue[CONTEXTS][$];
  in_beat_t   head_beat[CONTEXTS];
  logic [3:0] has_beat       = '0;
  logic [3:0] room_past[3];
  logic [3:0] room_now;
  logic [3:0] eligible;
  logic [1:0] last_sent      = 2'd0;
  logic [1:0] pick;
  bit         sender_enable  = 0;
  int         sender_latency = 0;

  function automatic logic [31:0] keep_of(int count);
    return (count >= 32) ? 32'hffff_ffff : ((32'd1 << count) - 1);
  endfunction

  // Next context after the last one sent, among those allowed by the room
  // flags of L cycles earlier. The pointer starts at context 0, so context 1
  // sends first; the main bench starts with context 0.
  always_comb begin
    room_now = (sender_latency == 0) ? s_axis_room : room_past[sender_latency - 1];
    eligible = has_beat & room_now & {4{sender_enable}};
    pick     = last_sent;
    for (int step = 4; step >= 1; step--)
      if (eligible[2'(last_sent + step)])
        pick = 2'(last_sent + step);
    s_axis_tvalid = |eligible;
    s_axis_tid    = pick;
    s_axis_tdata  = head_beat[pick].data;
    s_axis_tkeep  = keep_of(int'(head_beat[pick].count));
    s_axis_tlast  = head_beat[pick].last;
  end

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (send_queue[s_axis_tid].size() != 0)
        void'(send_queue[s_axis_tid].pop_front());
      last_sent <= s_axis_tid;
      beats_sent++;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      has_beat[c] <= send_queue[c].size() != 0;
      if (send_queue[c].size() != 0)
        head_beat[c] <= send_queue[c][0];
    end
    room_past[2] <= room_past[1];
    room_past[1] <= room_past[0];
    room_past[0] <= s_axis_room;
  end

  function automatic void queue_page(int c, bytes_t page);
    int first;
    first = 0;
    while (first < page.size()) begin
      in_beat_t beat;
      int       count;
      count      = (page.size() - first > BEAT_BYTES) ? BEAT_BYTES : page.size() - first;
      beat.data  = '0;
      for (int index = 0; index < count; index++)
        beat.data[8 * index +: 8] = page[first + index];
      beat.count = 6'(count);
      beat.last  = (first + count == page.size());
      send_queue[c].push_back(beat);
      first      = first + count;
    end
  endfunction

  function automatic bit sender_empty();
    for (int c = 0; c < CONTEXTS; c++)
      if (send_queue[c].size() != 0)
        return 0;
    return 1;
  endfunction

  // Room rule of the sender, checked on a history of its own
  logic [3:0] room_history[3];

  always @(posedge core_clk) begin
    if (s_axis_tvalid) begin
      logic [3:0] room_then;
      room_then = (sender_latency == 0) ? s_axis_room : room_history[sender_latency - 1];
      if (!room_then[s_axis_tid])
        fail($sformatf("sender broke the room rule: context %0d, latency %0d",
                       s_axis_tid, sender_latency));
    end
    room_history[2] = room_history[1];
    room_history[1] = room_history[0];
    room_history[0] = s_axis_room;
  end

  // ----------------------------------------------------------------------------
  // Output scoreboard
  // ----------------------------------------------------------------------------

  class expected_chunk;
    bytes_t     data;
    logic [3:0] user;
    int         number;
  endclass

  expected_chunk expect_queue[CONTEXTS][$];
  int            expect_count[CONTEXTS];
  bytes_t        received[CONTEXTS];
  logic [3:0]    received_user[CONTEXTS];
  int            received_beats[CONTEXTS];
  bit            scoring = 0;
  int            chunks_released;
  longint        release_cycle[$];
  int            release_bytes[$];
  logic [3:0]    last_user;
  int            last_beats;
  int            last_bytes;
  longint        progress_cycle;

  function automatic void expect_chunk(int c, logic [3:0] user, bytes_t data);
    expected_chunk item;
    item        = new;
    item.data   = data;
    item.user   = user;
    item.number = expect_count[c]++;
    expect_queue[c].push_back(item);
  endfunction

  function automatic void expect_empty(int c, int cause);
    bytes_t none;
    expect_chunk(c, user_of(cause), none);
  endfunction

  function automatic bit scoreboard_empty();
    for (int c = 0; c < CONTEXTS; c++)
      if (expect_queue[c].size() != 0 || received_beats[c] != 0)
        return 0;
    return 1;
  endfunction

  function automatic void compare_chunk(int c);
    expected_chunk item;
    int            limit;
    int            wrong;
    int            first_wrong;
    if (expect_queue[c].size() == 0) begin
      fail($sformatf("context %0d: unexpected chunk of %0d bytes in %0d beats, tuser %h",
                     c, received[c].size(), received_beats[c], received_user[c]));
      return;
    end
    item = expect_queue[c].pop_front();
    if (received_user[c] !== item.user)
      fail($sformatf("context %0d chunk %0d: tuser expected %h, seen %h",
                     c, item.number, item.user, received_user[c]));
    if (received[c].size() != item.data.size())
      fail($sformatf("context %0d chunk %0d: expected %0d bytes, seen %0d",
                     c, item.number, item.data.size(), received[c].size()));
    if (item.data.size() == 0 && received_beats[c] != 1)
      fail($sformatf("context %0d chunk %0d: chunk without data in %0d beats",
                     c, item.number, received_beats[c]));
    limit       = (received[c].size() < item.data.size()) ? received[c].size() : item.data.size();
    wrong       = 0;
    first_wrong = -1;
    for (int index = 0; index < limit; index++)
      if (received[c][index] != item.data[index]) begin
        if (first_wrong < 0)
          first_wrong = index;
        wrong++;
      end
    if (wrong != 0)
      fail($sformatf("context %0d chunk %0d of %0d bytes: %0d bytes differ, the first at %0d",
                     c, item.number, item.data.size(), wrong, first_wrong));
    chunks_checked++;
    bytes_checked += limit;
  endfunction

  // Chunks in flight are lost in a core reset
  function automatic void flush_all();
    for (int c = 0; c < CONTEXTS; c++) begin
      received[c].delete();
      received_beats[c] = 0;
      expect_queue[c].delete();
      send_queue[c].delete();
    end
  endfunction

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready && scoring) begin
      int c;
      int count;
      c              = m_axis_tid;
      count          = $countones(m_axis_tkeep);
      progress_cycle = cycle;
      if (m_axis_tkeep != keep_of(count))
        fail($sformatf("context %0d: m_axis_tkeep %h not contiguous from byte 0",
                       c, m_axis_tkeep));
      if (!m_axis_tlast && m_axis_tkeep != 32'hffff_ffff)
        fail($sformatf("context %0d: beat without m_axis_tlast has m_axis_tkeep %h",
                       c, m_axis_tkeep));
      if (received_beats[c] == 0)
        received_user[c] = m_axis_tuser;
      else if (m_axis_tuser != received_user[c])
        fail($sformatf("context %0d: m_axis_tuser changed from %h to %h inside a chunk",
                       c, received_user[c], m_axis_tuser));
      for (int index = 0; index < count; index++)
        received[c].push_back(m_axis_tdata[8 * index +: 8]);
      received_beats[c]++;
      if (m_axis_tlast) begin
        chunks_released++;
        release_cycle.push_back(cycle);
        release_bytes.push_back(received[c].size());
        last_user  = received_user[c];
        last_beats = received_beats[c];
        last_bytes = received[c].size();
        compare_chunk(c);
        received[c].delete();
        received_beats[c] = 0;
      end
    end
    if (s_axis_tvalid && s_axis_tready)
      progress_cycle = cycle;

    // Watchdog
    if (!(sender_empty() && scoreboard_empty()) && cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no beat in or out for %0d cycles", WATCHDOG_CYCLES));
      finish_run("watchdog");
    end
    if (cycle > RUN_CYCLE_LIMIT) begin
      fail($sformatf("run passed its limit of %0d cycles", RUN_CYCLE_LIMIT));
      finish_run("cycle limit");
    end
  end

  task automatic wait_done(string phase);
    while (!(sender_empty() && scoreboard_empty()))
      @(posedge core_clk);
    repeat (16) @(posedge core_clk);
  endtask

  // ----------------------------------------------------------------------------
  // Core reset watch
  // ----------------------------------------------------------------------------

  // Edges are counted from the fall of core_rst_n, edge 1 being the first
  // rising edge after it. The pin rises after edge 8.
  bit     reset_watch = 0;
  int     low_edges;
  int     high_edges;
  int     last_low;
  int     judged_edges;
  int     first_transfer;
  int     first_ready;
  int     first_room;
  int     first_valid;
  int     transfer_count;
  bit     offered_before_first;
  bit     valid_before_first;

  // First judged edge: the fourth in functional mode, in which the reset reaches
  // the units at the third; the first in scan mode, in which the pin drives them
  function automatic int first_judged_edge();
    return scan_mode ? 1 : REACH_EDGE + 1;
  endfunction

  always @(posedge core_clk) begin
    int  edge_index;
    bit  held;
    if (!core_rst_n) begin
      low_edges++;
      high_edges = 0;
    end
    else begin
      if (low_edges != 0)
        last_low = low_edges;
      low_edges = 0;
      high_edges++;
    end
    edge_index = core_rst_n ? last_low + high_edges : low_edges;

    // Logic in reset in the cycle before this edge
    if (scan_mode)
      held = !core_rst_n;
    else
      held = (low_edges >= first_judged_edge())
             || (core_rst_n && last_low >= first_judged_edge() && high_edges <= REACH_EDGE);

    if (reset_watch) begin
      if (!scan_mode && edge_index == first_judged_edge() - 1 && !core_rst_n) begin
        offered_before_first = s_axis_tvalid;
        valid_before_first   = m_axis_tvalid;
      end
      if (held) begin
        judged_edges++;
        if (s_axis_tvalid && s_axis_tready) begin
          transfer_count++;
          if (first_transfer == 0)
            first_transfer = edge_index;
        end
        if (s_axis_tready && first_ready == 0)
          first_ready = edge_index;
        if (s_axis_room != 0 && first_room == 0)
          first_room = edge_index;
        if (m_axis_tvalid && first_valid == 0)
          first_valid = edge_index;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Pages
  // ----------------------------------------------------------------------------

  bytes_t page_buffer[CONTEXTS];

  function automatic void page_begin(int c);
    page_buffer[c].delete();
    put_stream_id(page_buffer[c]);
  endfunction

  function automatic void page_end(int c);
    queue_page(c, page_buffer[c]);
    page_buffer[c].delete();
  endfunction

  function automatic void add_block(int c, ref bytes_t block, ref bytes_t out);
    put_header(page_buffer[c], TYPE_COMPRESSED, 4 + block.size());
    put_word(page_buffer[c], masked_crc32c(out));
    foreach (block[index])
      page_buffer[c].push_back(block[index]);
    expect_chunk(c, 4'd0, out);
  endfunction

  // Compressed text chunks of random sizes
  function automatic void text_page(int c, int chunk_count, int size_low, int size_high);
    bytes_t data;
    bytes_t block;
    page_begin(c);
    for (int k = 0; k < chunk_count; k++) begin
      rng.make_text(rng.range(size_low, size_high), data);
      compress(data, 0, data.size(), block);
      add_block(c, block, data);
    end
    page_end(c);
  endfunction

  task automatic core_reset_between();
    sender_enable = 0;
    @(posedge core_clk);
    #(0.3 * core_period_ns);
    scoring    = 0;
    core_rst_n = 0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(0.3 * core_period_ns);
    core_rst_n = 1;
    flush_all();
    repeat (REACH_EDGE + 3) @(posedge core_clk);
    scoring       = 1;
    sender_enable = 1;
  endtask

  // ----------------------------------------------------------------------------
  // Run fault_causes
  // ----------------------------------------------------------------------------

  // Page bytes: stream identifier 0 to 9, chunk header 10 to 13, stored CRC 14
  // to 17, Snappy block from 18
  localparam int BLOCK_START = 18;
  localparam int TAG_BYTE    = BLOCK_START + 10;

  int case_count;
  int case_failed;

  // Preamble and a literal of 8 bytes, so that the next tag is page byte 28
  function automatic void block_head(ref bytes_t block, input byte unsigned preamble);
    block.delete();
    block.push_back(preamble);
    block.push_back(8'h1c);
    for (int index = 0; index < 8; index++)
      block.push_back(8'h41 + byte'(index));
  endfunction

  function automatic void pad_block(ref bytes_t block, input int size);
    while (block.size() < size)
      block.push_back(8'h61 + byte'(block.size() % 26));
  endfunction

  // One page with one compressed chunk, cut after page byte `last`, which must
  // give one beat without data and the cause
  task automatic fault_case(string name, ref bytes_t block, input int last, input int cause);
    bytes_t page;
    int     errors_before;
    int     released_before;
    int     waited;
    int     chunk_end;
    string  seen;

    page.delete();
    put_stream_id(page);
    put_header(page, TYPE_COMPRESSED, 4 + block.size());
    put_word(page, 32'h0);
    foreach (block[index])
      page.push_back(block[index]);
    chunk_end = page.size() - 1;
    while (page.size() > last + 1)
      void'(page.pop_back());

    errors_before   = error_count;
    released_before = chunks_released;
    expect_empty(0, cause);
    queue_page(0, page);
    waited = 0;
    while (chunks_released == released_before && waited < CASE_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (CASE_QUIET) @(posedge core_clk);

    if (chunks_released == released_before) begin
      fail($sformatf("case %s end %0d: no output chunk in %0d cycles", name, last,
                     CASE_TIMEOUT));
      seen = "nothing";
    end
    else
      seen = $sformatf("tuser %h in %0d beats of %0d bytes", last_user, last_beats, last_bytes);
    if (chunks_released > released_before + 1)
      fail($sformatf("case %s end %0d: %0d output chunks", name, last,
                     chunks_released - released_before));
    if (!scoreboard_empty())
      fail($sformatf("case %s end %0d: expected chunk still pending", name, last));
    case_count++;
    if (error_count != errors_before)
      case_failed++;
    $display("CASE %-18s page end %2d of chunk end %2d: expected tuser %h, seen %s  %s",
             name, last, chunk_end, user_of(cause), seen,
             (error_count == errors_before) ? "pass" : "FAIL");
    core_reset_between();
  endtask

  // Every page end from `first` to `stop`, cause 5 from byte `fault` on and 4
  // before it
  task automatic fault_span(string name, ref bytes_t block, input int first, input int stop,
                            input int fault);
    for (int last = first; last <= stop; last++)
      fault_case(name, block, last, (last >= fault) ? CAUSE_DECODE : CAUSE_TRUNCATED);
  endtask

  task automatic run_fault_causes();
    bytes_t block;
    sender_latency = 0;

    // Literal declaring bytes past the end of a chunk of length 27 (page bytes
    // 14 to 40), in the short form and with 1- and 2-byte length fields
    block_head(block, 8'h64);
    block.push_back(8'h74);
    pad_block(block, 23);
    fault_span("literal_short", block, TAG_BYTE, 40, TAG_BYTE);

    block_head(block, 8'h64);
    block.push_back(8'hf0);
    block.push_back(8'h1d);
    pad_block(block, 23);
    fault_span("literal_1byte", block, TAG_BYTE, 40, TAG_BYTE + 1);

    block_head(block, 8'h64);
    block.push_back(8'hf4);
    block.push_back(8'h1d);
    block.push_back(8'h00);
    pad_block(block, 23);
    fault_span("literal_2byte", block, TAG_BYTE, 40, TAG_BYTE + 2);

    // Copy whose tag already shows 12 output bytes against a preamble of 10
    block_head(block, 8'h0a);
    block.push_back(8'h0e);
    block.push_back(8'h08);
    block.push_back(8'h00);
    block.push_back(8'h10);
    pad_block(block, 19);
    fault_span("copy_over_preamble", block, TAG_BYTE, TAG_BYTE + 2, TAG_BYTE);
    fault_case("copy_over_preamble", block, 36, CAUSE_DECODE);

    // Length fields that run past the end of the chunk
    block_head(block, 8'h64);
    block.push_back(8'hf4);
    block.push_back(8'h1d);
    fault_span("length_past_end_2", block, TAG_BYTE, TAG_BYTE + 1, TAG_BYTE);

    block_head(block, 8'h64);
    block.push_back(8'hf0);
    fault_span("length_past_end_1", block, TAG_BYTE, TAG_BYTE, TAG_BYTE);

    // Copy offsets that run past the end of the chunk
    block_head(block, 8'h64);
    block.push_back(8'h01);
    fault_span("offset1_past_end", block, TAG_BYTE, TAG_BYTE, TAG_BYTE);

    for (int offset_bytes = 0; offset_bytes < 2; offset_bytes++) begin
      block_head(block, 8'h64);
      block.push_back(8'h0e);
      if (offset_bytes != 0)
        block.push_back(8'h08);
      fault_span($sformatf("offset2_past_end_%0d", offset_bytes), block, TAG_BYTE,
                 TAG_BYTE + offset_bytes, TAG_BYTE);
    end

    for (int offset_bytes = 0; offset_bytes < 4; offset_bytes++) begin
      block_head(block, 8'h64);
      block.push_back(8'h0f);
      for (int index = 0; index < offset_bytes; index++)
        block.push_back((index == 0) ? 8'h08 : 8'h00);
      fault_span($sformatf("offset4_past_end_%0d", offset_bytes), block, TAG_BYTE,
                 TAG_BYTE + offset_bytes, TAG_BYTE);
    end

    // Controls: the page ends inside bytes that lie inside the chunk
    block_head(block, 8'h64);
    block.push_back(8'h74);
    pad_block(block, 23);
    fault_span("cut_first_literal", block, 14, TAG_BYTE - 1, 41);

    block.delete();
    block.push_back(8'h80);
    block.push_back(8'h80);
    block.push_back(8'h04);
    block.push_back(8'h1c);
    pad_block(block, 12);
    fault_span("cut_preamble", block, BLOCK_START, BLOCK_START + 2, 41);

    block_head(block, 8'h64);
    block.push_back(8'h2c);
    pad_block(block, 23);
    fault_span("cut_second_literal", block, TAG_BYTE, 39, 41);

    block_head(block, 8'h64);
    block.push_back(8'h0e);
    block.push_back(8'h08);
    block.push_back(8'h00);
    block.push_back(8'h10);
    pad_block(block, 19);
    fault_span("cut_offset2", block, TAG_BYTE, TAG_BYTE + 1, 41);

    block_head(block, 8'h64);
    block.push_back(8'h0f);
    block.push_back(8'h08);
    block.push_back(8'h00);
    block.push_back(8'h00);
    block.push_back(8'h00);
    block.push_back(8'h10);
    pad_block(block, 21);
    fault_span("cut_offset4", block, TAG_BYTE, TAG_BYTE + 3, 41);

    $display("PHASE fault_causes: %0d cases, %0d failed", case_count, case_failed);
  endtask

  // ----------------------------------------------------------------------------
  // Run reset_entry
  // ----------------------------------------------------------------------------

  int reset_count;
  int reset_failed;
  int resets_offered;
  int resets_valid;

  // Falls of core_rst_n at several cycles after a beat's transfer and several
  // phases inside the cycle, with the sender at latency 0 still offering beats
  task automatic reset_entry_phase(bit scan);
    real phases[4] = '{0.05, 0.3, 0.55, 0.8};
    scan_mode = scan;
    repeat (4) @(posedge core_clk);

    for (int place = 0; place < 4; place++)
      for (int phase = 0; phase < 4; phase++) begin
        int    errors_before;
        string mode;
        mode = scan ? "scan" : "func";

        // Traffic on all four contexts
        for (int c = 0; c < CONTEXTS; c++)
          text_page(c, 8, 200, 1500);
        repeat (rng.range(250, 450)) @(posedge core_clk);

        // Fall inside cycle k, `place` cycles after a transfer
        @(negedge core_clk);
        while (!(s_axis_tvalid && s_axis_tready))
          @(negedge core_clk);
        @(posedge core_clk);
        repeat (place) @(posedge core_clk);
        #(phases[phase] * core_period_ns);
        judged_edges         = 0;
        first_transfer       = 0;
        first_ready          = 0;
        first_room           = 0;
        first_valid          = 0;
        transfer_count       = 0;
        offered_before_first = 0;
        valid_before_first   = 0;
        last_low             = 0;
        reset_watch          = 1;
        scoring              = 0;
        if (scan) begin
          offered_before_first = s_axis_tvalid;
          valid_before_first   = m_axis_tvalid;
        end
        core_rst_n = 0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(phases[phase] * core_period_ns);
        core_rst_n    = 1;
        sender_enable = 0;
        flush_all();
        repeat (REACH_EDGE + 2) @(posedge core_clk);
        reset_watch = 0;

        errors_before = error_count;
        if (first_transfer != 0)
          fail($sformatf("reset %s place %0d phase %0.2f: %0d beats taken on s_axis in reset, the first at edge %0d",
                         mode, place, phases[phase], transfer_count, first_transfer));
        if (first_ready != 0)
          fail($sformatf("reset %s place %0d phase %0.2f: s_axis_tready high in reset at edge %0d",
                         mode, place, phases[phase], first_ready));
        if (first_room != 0)
          fail($sformatf("reset %s place %0d phase %0.2f: s_axis_room high in reset at edge %0d",
                         mode, place, phases[phase], first_room));
        if (first_valid != 0)
          fail($sformatf("reset %s place %0d phase %0.2f: m_axis_tvalid high in reset at edge %0d",
                         mode, place, phases[phase], first_valid));
        reset_count++;
        if (error_count != errors_before)
          reset_failed++;
        if (offered_before_first)
          resets_offered++;
        if (valid_before_first)
          resets_valid++;
        $display("RESET %s place %0d phase %0.2f: judged edges %0d to %0d, beat and output valid before them %0b %0b, beats taken %0d, ready from edge %0d, room from edge %0d, output valid from edge %0d  %s",
                 mode, place, phases[phase], first_judged_edge(),
                 first_judged_edge() + judged_edges - 1, offered_before_first, valid_before_first,
                 transfer_count, first_ready, first_room, first_valid,
                 (error_count == errors_before) ? "pass" : "FAIL");

        // Traffic again after the reset
        scoring       = 1;
        sender_enable = 1;
        for (int c = 0; c < CONTEXTS; c++)
          text_page(c, 2, 200, 2500);
        wait_done("after reset");
      end
  endtask

  task automatic run_reset_entry();
    sender_latency = 0;
    reset_entry_phase(0);
    reset_entry_phase(1);
    scan_mode = 0;
    $display("PHASE reset_entry: %0d resets, %0d failed, %0d with a beat offered and %0d with the output valid at the edge before the first judged edge",
             reset_count, reset_failed, resets_offered, resets_valid);
    if (resets_offered == 0 || resets_valid == 0)
      fail("no reset met a beat offered or an output beat at the edge before its first judged edge");
  endtask

  // ----------------------------------------------------------------------------
  // Run interleave
  // ----------------------------------------------------------------------------

  task automatic run_interleave();
    bytes_t column;
    bytes_t block;
    bytes_t data;
    int     block_total;
    real    bytes_per_cycle;
    longint first_cycle;
    longint last_cycle;
    longint counted_bytes;
    int     expected_blocks[CHUNK_COUNT] = '{32737, 32676, 32968, 32866, 32657, 32669, 32634,
                                            32959, 32752, 32915, 32691, 32786, 32807, 32890,
                                            32920, 32661};
    int     expected_pages[CONTEXTS] = '{130995, 131192, 131255, 131314};

    if (INTERLEAVE_BOUND == 0.0)
      fail($sformatf("no rate bound for %0d decoders", DECODERS));

    // Workload pages, checked against their stated sizes
    workload_column(column);
    block_total = 0;
    for (int c = 0; c < CONTEXTS; c++)
      page_begin(c);
    for (int k = 0; k < CHUNK_COUNT; k++) begin
      compress(column, k * CHUNK_BYTES, CHUNK_BYTES, block);
      block_total = block_total + block.size();
      if (block.size() != expected_blocks[k])
        fail($sformatf("workload chunk %0d: block of %0d bytes, the workload gives %0d",
                       k, block.size(), expected_blocks[k]));
      data.delete();
      for (int index = 0; index < CHUNK_BYTES; index++)
        data.push_back(column[k * CHUNK_BYTES + index]);
      add_block(k % CONTEXTS, block, data);
    end
    for (int c = 0; c < CONTEXTS; c++)
      if (page_buffer[c].size() != expected_pages[c])
        fail($sformatf("workload page %0d: %0d bytes, the workload gives %0d",
                       c, page_buffer[c].size(), expected_pages[c]));

    // All four pages at once, latency 3
    sender_latency = 3;
    chunks_released = 0;
    release_cycle.delete();
    release_bytes.delete();
    for (int c = 0; c < CONTEXTS; c++)
      page_end(c);
    wait_done("interleave");

    if (release_cycle.size() != CHUNK_COUNT)
      fail($sformatf("interleave released %0d chunks", release_cycle.size()));
    else begin
      first_cycle   = release_cycle[3];
      last_cycle    = release_cycle[CHUNK_COUNT - 1];
      counted_bytes = 0;
      for (int k = 4; k < CHUNK_COUNT; k++)
        counted_bytes = counted_bytes + release_bytes[k];
      bytes_per_cycle = real'(counted_bytes) / real'(last_cycle - first_cycle);
      $display("FIGURE interleave_bytes_per_cycle %0.3f", bytes_per_cycle);
      $display("PHASE interleave: %0d bytes in %0d cycles, bound %0.1f",
               counted_bytes, last_cycle - first_cycle, INTERLEAVE_BOUND);
      if (bytes_per_cycle < INTERLEAVE_BOUND)
        fail($sformatf("interleave gives %0.3f bytes a cycle, below the bound of %0.1f",
                       bytes_per_cycle, INTERLEAVE_BOUND));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------------------

  initial begin
    error_count     = 0;
    cycle           = 0;
    beats_sent      = 0;
    chunks_checked  = 0;
    bytes_checked   = 0;
    chunks_released = 0;
    progress_cycle  = 0;
    low_edges       = 0;
    high_edges      = 0;
    last_low        = 0;
    case_count      = 0;
    case_failed     = 0;
    reset_count     = 0;
    reset_failed    = 0;
    resets_offered  = 0;
    resets_valid    = 0;
    for (int k = 0; k < 3; k++) begin
      room_past[k]    = '0;
      room_history[k] = '0;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      head_beat[c]      = '0;
      expect_count[c]   = 0;
      received_beats[c] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "interleave";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng.seed(seed);

    // Both resets from time zero
    #(0.2);
    fork
      begin
        #(12 * core_period_ns);
        core_rst_n = 1;
      end
      begin
        #(10 * FABRIC_PERIOD_NS);
        fab_rst_n = 1;
      end
    join
    repeat (REACH_EDGE + 3) @(posedge core_clk);
    scoring       = 1;
    sender_enable = 1;

    case (test_name)
      "fault_causes": run_fault_causes();
      "reset_entry":  run_reset_entry();
      "interleave":   run_interleave();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run("");
  end

endmodule
