// ----------------------------------------------------------------------------
// parser_tb.sv  Unit testbench of the chunk parser with stub decoders
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module parser_tb;
  import dcmp_pkg::*;

  parameter int NUM_DECODERS = 4;

  localparam int KIND_CHUNK = 0;
  localparam int KIND_ERROR = 1;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.45 clk = ~clk;

  logic [255:0]                             s_axis_tdata;
  logic [31:0]                              s_axis_tkeep;
  logic                                     s_axis_tlast;
  logic [1:0]                               s_axis_tid;
  logic                                     s_axis_tvalid;
  logic                                     s_axis_tready;
  logic [3:0]                               s_axis_room;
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

  dcmp_chunk_parser #(.NUM_DECODERS(NUM_DECODERS)) dut (.*);

  // ==========================================================================
  // Expected events, built with the pages
  // ==========================================================================

  typedef struct {
    int kind;
    int cause;
    bit uncompressed;
    int length;
    int present;
    bit truncated;
    bit crc_enable;
    bit drop_errors;
  } expect_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    bit           last;
  } beat_t;

  expect_t expect_q  [4][$];
  byte     payload_q [4][$];
  beat_t   beat_q    [4][$];

  string   test_name;
  int      failures;
  int      latency;
  bit      model_crc_enable;
  bit      model_drop_errors;
  int      model_mask;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    failures++;
  endtask

  // Page assembly
  byte page [$];

  function automatic void put_header(input int chunk_type, input int length);
    page.push_back(byte'(chunk_type));
    page.push_back(byte'(length));
    page.push_back(byte'(length >> 8));
    page.push_back(byte'(length >> 16));
  endfunction

  function automatic void put_identifier(input int bad_position);
    byte name [6] = '{8'h73, 8'h4e, 8'h61, 8'h50, 8'h70, 8'h59};
    put_header(8'hff, 6);
    for (int index = 0; index < 6; index++) begin
      page.push_back(index == bad_position ? byte'(name[index] ^ 8'h20) : name[index]);
    end
  endfunction

  function automatic void add_expect(input int context_id, input int kind, input int cause,
                                     input bit uncompressed, input int length, input int present,
                                     input bit truncated);
    expect_t item;
    item.kind         = kind;
    item.cause        = cause;
    item.uncompressed = uncompressed;
    item.length       = length;
    item.present      = present;
    item.truncated    = truncated;
    item.crc_enable   = model_crc_enable;
    item.drop_errors  = model_drop_errors;
    expect_q[context_id].push_back(item);
  endfunction

  function automatic void split_page(input int context_id);
    int index;
    index = 0;
    while (index < page.size()) begin
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      for (int lane = 0; lane < 32 && index < page.size(); lane++) begin
        beat.data[8 * lane +: 8] = page[index];
        beat.keep[lane]          = 1'b1;
        index++;
      end
      beat.last = index == page.size();
      beat_q[context_id].push_back(beat);
    end
    page.delete();
  endfunction

  function automatic int pick_length(input int small_limit);
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 70) return $urandom_range(5, small_limit);
    if (choice < 95) return $urandom_range(small_limit, 700);
    return $urandom_range(700, 2200);
  endfunction

  // One chunk of a page, fully present; returns 1 when the rest of the page is dropped
  function automatic bit add_chunk(input int context_id, input int chunk_type, input int length,
                                   input bit first, input bit dropped, input int config_word,
                                   input int cut);
    bit         drop_rest;
    int         size;
    int         body [$];
    bit         is_data;
    bit         length_ok;
    int         limit;
    int         start;

    drop_rest = 1'b0;
    is_data   = chunk_type == 0 || chunk_type == 1;
    limit     = chunk_type == 1 ? 65540 : 76494;
    length_ok = length >= 5 && length <= limit;
    start     = page.size();

    if (chunk_type == 8'hff) begin
      put_identifier(-1);
      length = 6;
    end else begin
      put_header(chunk_type, length);
      for (int index = 0; index < length; index++) begin
        if (chunk_type == 8'h80 && length == 4) begin
          page.push_back(byte'(config_word >> (8 * index)));
        end else begin
          page.push_back(byte'($urandom));
        end
      end
    end
    size = 4 + length;

    // A cut keeps the first cut bytes of the chunk and ends the page there
    if (cut > 0) begin
      while (page.size() > start + cut) void'(page.pop_back());
    end
    if (dropped) return 1'b1;

    if (cut > 0 && cut < 4) begin
      if (first && chunk_type != 8'hff) add_expect(context_id, KIND_ERROR, 1, 0, 0, 0, 0);
      else if (!first && chunk_type >= 2 && chunk_type <= 8'h7f) add_expect(context_id, KIND_ERROR, 2, 0, 0, 0, 0);
      else add_expect(context_id, KIND_ERROR, 4, 0, 0, 0, 0);
      return 1'b1;
    end

    if (first && chunk_type != 8'hff) begin
      add_expect(context_id, KIND_ERROR, 1, 0, 0, 0, 0);
      return 1'b1;
    end

    if (chunk_type >= 2 && chunk_type <= 8'h7f) begin
      add_expect(context_id, KIND_ERROR, 2, 0, 0, 0, 0);
    end else if (is_data && !length_ok) begin
      add_expect(context_id, KIND_ERROR, 3, 0, 0, 0, 0);
    end else if (is_data) begin
      if (cut == 4) begin
        add_expect(context_id, KIND_ERROR, 4, 0, 0, 0, 0);
      end else begin
        int present;
        present = cut > 0 ? cut - 4 : length;
        add_expect(context_id, KIND_CHUNK, 0, chunk_type == 1, length, present, cut > 0);
        for (int index = 0; index < present; index++) begin
          payload_q[context_id].push_back(page[start + 4 + index]);
        end
      end
    end else if (chunk_type == 8'h80) begin
      bit word_ok;
      word_ok = length == 4 && (config_word & 32'hffff_f0fc) == 0
             && ((config_word >> 8) & ((1 << NUM_DECODERS) - 1)) != 0;
      if (length != 4) begin
        add_expect(context_id, KIND_ERROR, 7, 0, 0, 0, 0);
      end else if (cut > 0) begin
        add_expect(context_id, KIND_ERROR, 4, 0, 0, 0, 0);
      end else if (!word_ok) begin
        add_expect(context_id, KIND_ERROR, 7, 0, 0, 0, 0);
      end else begin
        model_crc_enable  = config_word[0];
        model_drop_errors = config_word[1];
        model_mask        = (config_word >> 8) & ((1 << NUM_DECODERS) - 1);
      end
    end else if (cut > 0) begin
      add_expect(context_id, KIND_ERROR, 4, 0, 0, 0, 0);
    end
    return cut > 0;
  endfunction

  // A page of random chunks, with errors and a cut where asked
  function automatic void build_page(input int context_id, input int errors, input int chunks);
    bit dropped;
    bit first;
    int cut_at;

    dropped = 1'b0;
    first   = 1'b1;
    cut_at  = (errors > 0 && $urandom_range(0, 3) == 0) ? chunks - 1 : -1;

    for (int index = 0; index < chunks; index++) begin
      int choice;
      int chunk_type;
      int length;
      int word;
      int cut;
      int size;

      choice     = $urandom_range(0, 99);
      word       = 32'h0000_0f01;
      length     = pick_length(60);
      chunk_type = choice < 50 ? 0 : choice < 70 ? 1 : choice < 78 ? 8'hfe : choice < 84 ? $urandom_range(8'h81, 8'hfd)
                 : choice < 88 ? 8'hff : choice < 92 ? 8'h80 : 0;
      if (chunk_type >= 8'h81) length = $urandom_range(0, 70);
      if (chunk_type == 8'h80) length = 4;
      if (index == 0) chunk_type = 8'hff;
      if (chunk_type == 8'hff) length = 6;

      // Faults
      if (errors > 0 && $urandom_range(0, 99) < errors) begin
        choice = $urandom_range(0, 7);
        case (choice)
          0: chunk_type = $urandom_range(2, 8'h7f);
          1: length = $urandom_range(0, 4);
          2: begin chunk_type = 8'h80; length = $urandom_range(0, 9); end
          3: begin chunk_type = 8'h80; length = 4; word = 32'h0000_0004 << $urandom_range(0, 5); end
          4: begin chunk_type = 8'h80; length = 4; word = 32'h0000_0001; end
          5: if (index == 0) chunk_type = 0;
          6: begin chunk_type = 8'hff; length = $urandom_range(0, 9); end
          default: ;
        endcase
      end

      // A faulty identifier body or length
      if (chunk_type == 8'hff && (length != 6 || (errors > 0 && $urandom_range(0, 9) == 0))) begin
        if (!dropped) add_expect(context_id, KIND_ERROR, 1, 0, 0, 0, 0);
        if (length != 6) begin
          put_header(8'hff, length);
          for (int position = 0; position < length; position++) page.push_back(byte'($urandom));
        end else begin
          put_identifier($urandom_range(0, 5));
        end
        dropped = 1'b1;
        first   = 1'b0;
        continue;
      end

      size = chunk_type == 8'hff ? 10 : 4 + length;
      cut  = (index == cut_at && size > 1) ? $urandom_range(1, size - 1) : 0;
      if (add_chunk(context_id, chunk_type, length, first, dropped, word, cut)) dropped = 1'b1;
      first = 1'b0;
      if (cut > 0) break;
    end
    split_page(context_id);
  endfunction

  // ==========================================================================
  // Sender
  // ==========================================================================

  logic [3:0] room_history [4];
  int         sent_beats;

  task automatic drive_sender();
    int candidates [$];
    s_axis_tvalid = 1'b0;
    for (int context_id = 0; context_id < 4; context_id++) begin
      if (beat_q[context_id].size() > 0 && room_history[latency][context_id]) candidates.push_back(context_id);
    end
    if (candidates.size() > 0 && $urandom_range(0, 99) < 85) begin
      int context_id;
      beat_t beat;
      context_id = candidates[$urandom_range(0, candidates.size() - 1)];
      if (!s_axis_tready) fail("s_axis_tready low out of reset");
      beat          = beat_q[context_id].pop_front();
      s_axis_tvalid = 1'b1;
      s_axis_tid    = 2'(context_id);
      s_axis_tdata  = beat.data;
      s_axis_tkeep  = beat.keep;
      s_axis_tlast  = beat.last;
      sent_beats++;
    end
  endtask

  // ==========================================================================
  // Stub decoders and release model
  // ==========================================================================

  int  busy          [NUM_DECODERS];
  int  seq_of        [NUM_DECODERS];
  int  context_of    [NUM_DECODERS];
  int  rest_of       [NUM_DECODERS];
  bit  first_row     [NUM_DECODERS];
  int  offset_of     [NUM_DECODERS];
  bit  truncated_of  [NUM_DECODERS];
  int  free_delay    [NUM_DECODERS];
  int  rows_held     [NUM_DECODERS];
  byte payload_of    [NUM_DECODERS][$];

  bit  done_seq      [32];
  int  release_next;

  // Window of the last chunk given to each decoder, and the window reports
  // still to come, in order for each decoder
  typedef struct {
    int due;
    int seq;
  } clear_t;

  int      given_seq     [NUM_DECODERS];
  bit      given_held    [NUM_DECODERS];
  int      rule_ok_cycles[NUM_DECODERS];
  clear_t  clear_q       [NUM_DECODERS][$];
  bit      clear_pending [32];
  int      clear_percent;
  int      clears_sent;
  int      held_dispatches;
  int      behind_head_dispatches;
  logic [NUM_DECODERS-1:0] mask_last;
  int  allocated;
  int  released;
  int  released_start;
  int  released_lag;
  int  expected_seq;
  int  full_cycles;
  int  stall_release;
  int  chunks_seen;
  int  errors_seen;
  int  ready_percent;
  logic [NUM_DECODERS-1:0] desc_valid_last;
  logic [NUM_DECODERS-1:0] desc_valid_before;
  logic [NUM_DECODERS-1:0] desc_ready_last;
  logic [NUM_DECODERS-1:0] desc_ready_before;
  logic                    ferr_valid_last;

  // A decoder may take a chunk with its window clear, or with the oldest
  // chunk of the enabled held windows, ages counted from the release head
  // The window rule applies only while three or more decoders are enabled,
  // judged over the masks of the cycles in which the dispatch was decided
  logic [NUM_DECODERS-1:0] mask_1 = '0;
  logic [NUM_DECODERS-1:0] mask_2 = '0;

  always @(posedge clk) begin
    mask_1 <= dut.mask_q;
    mask_2 <= mask_1;
  end

  function automatic bit window_rule(input int decoder);
    int age;
    if (!given_held[decoder]) return 1'b1;
    if ($countones(dut.mask_q) <= 2 || $countones(mask_1) <= 2 || $countones(mask_2) <= 2) return 1'b1;
    age = (given_seq[decoder] - release_next) & 31;
    for (int other = 0; other < NUM_DECODERS; other++) begin
      if (other != decoder && dut.mask_q[other] && given_held[other]
          && ((given_seq[other] - release_next) & 31) < age)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_allocation(input int seq, input int context_id, input string what);
    if (seq != expected_seq % 32) fail($sformatf("%s of context %0d has seq %0d, expected %0d", what, context_id, seq, expected_seq % 32));
    expected_seq++;
    allocated++;
    if (allocated - released_lag > 16) fail($sformatf("%0d chunks in flight", allocated - released_lag));
  endtask

  task automatic step_decoders();
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin

      // Descriptor, a one-cycle pulse. The parser decided on it a cycle ago
      // from the ready it registered a cycle before that.
      if (desc_valid[decoder]) begin
        expect_t item;
        int      context_id;
        context_id = desc_tid;
        check_allocation(desc_seq, context_id, "descriptor");
        if (!dut.mask_q[decoder]) fail($sformatf("chunk dispatched to disabled decoder %0d", decoder));
        if (!desc_ready[decoder]) fail($sformatf("descriptor to decoder %0d while its ready is low", decoder));
        if (!window_rule(decoder))
          fail($sformatf("decoder %0d taken while its window holds seq %0d, younger than another held window (head %0d)",
                         decoder, given_seq[decoder], release_next % 32));
        if (given_held[decoder]) held_dispatches++;
        if (given_held[decoder] && given_seq[decoder] != release_next % 32) behind_head_dispatches++;
        for (int lower = 0; lower < decoder; lower++) begin
          if (dut.mask_q[lower] && desc_ready_before[lower] && !desc_valid_last[lower] && !desc_valid_before[lower]
              && rule_ok_cycles[lower] > 8)
            fail($sformatf("decoder %0d taken while decoder %0d was free", decoder, lower));
        end
        if (expect_q[context_id].size() == 0) begin
          fail($sformatf("unexpected chunk on context %0d", context_id));
        end else begin
          item = expect_q[context_id].pop_front();
          if (item.kind != KIND_CHUNK) begin
            fail($sformatf("context %0d: chunk dispatched, expected error cause %0d", context_id, item.cause));
          end else begin
            if (desc_length != item.length || desc_uncompressed != item.uncompressed)
              fail($sformatf("context %0d: descriptor length %0d type %0d, expected %0d type %0d", context_id,
                             desc_length, desc_uncompressed, item.length, item.uncompressed));
            if (desc_crc_enable != item.crc_enable || desc_drop_errors != item.drop_errors)
              fail($sformatf("context %0d: configuration %0d%0d, expected %0d%0d", context_id,
                             desc_crc_enable, desc_drop_errors, item.crc_enable, item.drop_errors));
            payload_of[decoder].delete();
            for (int index = 0; index < item.present; index++) payload_of[decoder].push_back(payload_q[context_id].pop_front());
            truncated_of[decoder] = item.truncated;
          end
        end
      end

      // Descriptor taken
      if (desc_valid[decoder]) begin
        if (busy[decoder]) fail("descriptor to a busy decoder");
        busy[decoder]       = 1;
        seq_of[decoder]     = desc_seq;
        given_held[decoder] = 1'b1;
        given_seq[decoder]  = desc_seq;
        context_of[decoder] = desc_tid;
        first_row[decoder]  = 1'b1;
        offset_of[decoder]  = desc_offset;
      end

      // Rows, one-cycle pulses on the shared bus, each into a receive slot
      if (ib_wr_valid[decoder]) begin
        int offset;
        int bytes;
        if (!busy[decoder] || desc_valid[decoder]) fail($sformatf("row to decoder %0d before its descriptor", decoder));
        if (rows_held[decoder] >= ROW_CREDITS) fail($sformatf("row to decoder %0d with no free receive slot", decoder));
        if ($countones(ib_wr_valid) > 1) fail("rows to two decoders in one cycle");
        rows_held[decoder]++;
        offset = first_row[decoder] ? offset_of[decoder] : 0;
        bytes  = ib_wr_bytes;
        first_row[decoder] = 1'b0;
        if (bytes == 0 || offset + bytes > 32) fail($sformatf("row of %0d bytes at offset %0d", bytes, offset));
        for (int index = 0; index < bytes; index++) begin
          if (payload_of[decoder].size() == 0) begin
            fail($sformatf("decoder %0d: payload longer than expected", decoder));
            break;
          end
          if (ib_wr_data[8 * (offset + index) +: 8] != payload_of[decoder].pop_front())
            fail($sformatf("decoder %0d: payload byte differs", decoder));
        end
        if (ib_wr_truncated && payload_of[decoder].size() != 0)
          fail($sformatf("decoder %0d: truncated with %0d bytes missing", decoder, payload_of[decoder].size()));
        if (payload_of[decoder].size() == 0) begin
          if (ib_wr_truncated != truncated_of[decoder])
            fail($sformatf("decoder %0d: truncated flag %0d, expected %0d", decoder, ib_wr_truncated, truncated_of[decoder]));
          done_seq[seq_of[decoder]] = 1'b1;
          if ($urandom_range(0, 99) < clear_percent) begin
            clear_t item;
            item.due = cycle + $urandom_range(1, 40);
            item.seq = seq_of[decoder];
            clear_q[decoder].push_back(item);
            clear_pending[item.seq] = 1'b1;
          end
          busy[decoder]             = 2;
          free_delay[decoder]       = $urandom_range(0, 6);
          chunks_seen++;
        end
      end else if (busy[decoder] == 2) begin
        if (free_delay[decoder] == 0) busy[decoder] = 0;
        else free_delay[decoder]--;
      end
    end

    // Framing errors
    if (ferr_valid && !ferr_valid_last) begin
      expect_t item;
      check_allocation(ferr_seq, ferr_tid, "framing error");
      if (expect_q[ferr_tid].size() == 0) begin
        fail($sformatf("unexpected error cause %0d on context %0d", ferr_cause, ferr_tid));
      end else begin
        item = expect_q[ferr_tid].pop_front();
        if (item.kind != KIND_ERROR || item.cause != ferr_cause)
          fail($sformatf("context %0d: error cause %0d, expected kind %0d cause %0d", ferr_tid, ferr_cause, item.kind, item.cause));
      end
      errors_seen++;
    end
    if (ferr_valid && ferr_ready) done_seq[ferr_seq] = 1'b1;
  endtask

  // A stub decoder's ready falls only behind a descriptor, and each held
  // row is stored at random and its credit returned
  task automatic drive_readies();
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      desc_ready[decoder]   = busy[decoder] == 0;
      ib_wr_credit[decoder] = rows_held[decoder] > 0 && $urandom_range(0, 99) < ready_percent;
      if (ib_wr_credit[decoder]) rows_held[decoder]--;
    end
    ferr_ready = $urandom_range(0, 99) < ready_percent;

    // Window reports, each before its chunk's release
    window_clear     = '0;
    window_clear_seq = '0;
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      if (clear_q[decoder].size() != 0 && clear_q[decoder][0].due <= cycle) begin
        clear_t item;
        item = clear_q[decoder].pop_front();
        window_clear[decoder]     = 1'b1;
        window_clear_seq[decoder] = SEQ_BITS'(item.seq);
        clear_pending[item.seq]   = 1'b0;
        clears_sent++;
        if (given_seq[decoder] == item.seq) given_held[decoder] = 1'b0;
      end
    end

    // In-order release, held back in stretches in some tests
    seq_release = 1'b0;
    if (stall_release > 0) begin
      stall_release--;
    end else if (done_seq[release_next % 32] && !clear_pending[release_next % 32] && $urandom_range(0, 99) < 80) begin
      for (int decoder = 0; decoder < NUM_DECODERS; decoder++)
        if (given_seq[decoder] == release_next % 32) given_held[decoder] = 1'b0;
      done_seq[release_next % 32] = 1'b0;
      release_next++;
      released++;
      seq_release = 1'b1;
    end

    // Cycles for which each decoder's window rule has held, under one mask
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      if (window_rule(decoder) && dut.mask_q == mask_last) rule_ok_cycles[decoder]++;
      else rule_ok_cycles[decoder] = 0;
    end
    mask_last = dut.mask_q;
  endtask

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  function automatic void build_config_test();
    int word;
    model_mask = (1 << NUM_DECODERS) - 1;

    // Page with configuration changes between chunks
    put_identifier(-1);
    void'(add_chunk(0, 0, 40, 0, 0, 0, 0));
    word = 32'h0000_0202;
    void'(add_chunk(0, 8'h80, 4, 0, 0, word, 0));
    for (int index = 0; index < 4; index++) void'(add_chunk(0, index % 2, pick_length(50), 0, 0, 0, 0));
    void'(add_chunk(0, 8'h80, 4, 0, 0, 32'h0000_0003, 0));
    void'(add_chunk(0, 8'h80, 4, 0, 0, 32'h0000_1103, 0));
    void'(add_chunk(0, 8'h80, 4, 0, 0, 32'h0000_0183, 0));
    void'(add_chunk(0, 8'h80, 5, 0, 0, 0, 0));
    void'(add_chunk(0, 8'h80, 3, 0, 0, 0, 0));
    void'(add_chunk(0, 0, 7, 0, 0, 0, 0));
    word = 32'h0000_0c01;
    void'(add_chunk(0, 8'h80, 4, 0, 0, word, 0));
    for (int index = 0; index < 6; index++) void'(add_chunk(0, 0, pick_length(50), 0, 0, 0, 0));
    void'(add_chunk(0, 8'h80, 4, 0, 0, 32'h0000_0f01, 0));
    for (int index = 0; index < 6; index++) void'(add_chunk(0, 1, pick_length(50), 0, 0, 0, 0));
    split_page(0);
  endfunction

  function automatic void build_limit_test();
    // Framing errors need no decoder, so they reach the limit quickly
    for (int page_index = 0; page_index < 3; page_index++) begin
      for (int context_id = 0; context_id < 4; context_id++) begin
        put_identifier(-1);
        for (int index = 0; index < 12; index++) begin
          if (index % 3 == 0) void'(add_chunk(context_id, 0, 5, 0, 0, 0, 0));
          else void'(add_chunk(context_id, $urandom_range(2, 8'h7f), $urandom_range(0, 3), 0, 0, 0, 0));
        end
        split_page(context_id);
      end
    end
  endfunction

  function automatic void build_bounds_test();
    put_identifier(-1);
    void'(add_chunk(0, 0, 76494, 0, 0, 0, 0));
    void'(add_chunk(0, 0, 76495, 0, 0, 0, 0));
    void'(add_chunk(0, 1, 65540, 0, 0, 0, 0));
    void'(add_chunk(0, 1, 65541, 0, 0, 0, 0));
    void'(add_chunk(0, 1, 4, 0, 0, 0, 0));
    void'(add_chunk(0, 1, 5, 0, 0, 0, 0));
    void'(add_chunk(0, 8'hfe, 0, 0, 0, 0, 0));
    put_identifier(-1);
    void'(add_chunk(0, 0, 5, 0, 0, 0, 0));
    split_page(0);
    // Truncation at every position of a data chunk that starts at byte 10
    for (int cut = 1; cut < 4 + 40; cut++) begin
      put_identifier(-1);
      void'(add_chunk(1, 0, 40, 0, 0, 0, cut));
      split_page(1);
    end
    // Truncation inside a padding chunk and the identifier
    for (int cut = 1; cut < 14; cut++) begin
      put_identifier(-1);
      void'(add_chunk(2, 8'hfe, 10, 0, 0, 0, cut));
      split_page(2);
      put_identifier(-1);
      void'(add_chunk(2, 8'hff, 6, 0, 0, 0, cut < 10 ? cut : 9));
      split_page(2);
      put_identifier(-1);
      void'(add_chunk(2, 8'h7f, 10, 0, 0, 0, cut));
      split_page(2);
    end
  endfunction

  // ==========================================================================
  // Main loop
  // ==========================================================================

  int cycle;
  int limit_cycles;
  int seed;
  bit trace;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if (!$value$plusargs("latency=%d", latency)) latency = seed % 4;

    failures          = 0;
    model_crc_enable  = 1'b1;
    model_drop_errors = 1'b0;
    model_mask        = (1 << NUM_DECODERS) - 1;
    ready_percent     = 75;
    if (!$value$plusargs("clear=%d", clear_percent)) clear_percent = 60;
    stall_release     = 0;
    limit_cycles      = 400000;

    case (test_name)
      "basic":  for (int page_index = 0; page_index < 40; page_index++) build_page(0, 0, $urandom_range(1, 12));
      "errors": for (int page_index = 0; page_index < 150; page_index++) build_page(0, 30, $urandom_range(1, 8));
      "config": build_config_test();
      "limit":  begin build_limit_test(); ready_percent = 95; end
      "bounds": build_bounds_test();
      default: begin
        for (int page_index = 0; page_index < 60; page_index++) begin
          for (int context_id = 0; context_id < 4; context_id++) begin
            build_page(context_id, page_index % 2 == 0 ? 0 : 20, $urandom_range(1, 10));
          end
        end
      end
    endcase

    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tid    = '0;
    desc_ready    = '0;
    ib_wr_credit  = '0;
    ferr_ready    = 1'b0;
    seq_release   = 1'b0;
    window_clear     = '0;
    window_clear_seq = '0;
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) busy[decoder] = 0;
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) given_held[decoder] = 1'b0;
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) rule_ok_cycles[decoder] = 0;
    mask_last = '0;
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) rows_held[decoder] = 0;
    for (int position = 0; position < 4; position++) room_history[position] = '0;
    desc_valid_last   = '0;
    desc_valid_before = '0;
    desc_ready_last   = '0;
    desc_ready_before = '0;
    ferr_valid_last = 1'b0;

    repeat (8) @(negedge clk);
    if (s_axis_tready || s_axis_room != 0) fail("ready or room high in reset");
    rst = 1'b0;

    for (cycle = 0; cycle < limit_cycles; cycle++) begin
      @(negedge clk);

      // Releases before the previous cycle bound the allocations seen now
      released_lag   = released_start;
      released_start = released;
      if (allocated - released_lag == 16) full_cycles++;

      // Outputs of this cycle
      for (int position = 3; position > 0; position--) room_history[position] = room_history[position - 1];
      room_history[0] = s_axis_room;
      if (cycle > 1 && !s_axis_tready) fail("s_axis_tready low out of reset");
      for (int context_id = 0; context_id < 4; context_id++) begin
        if (dut.fill_q[context_id] > 4) fail($sformatf("ingress buffer %0d over full", context_id));
        if (dut.push[context_id] && dut.fill_q[context_id] == 4 && !dut.pop[context_id])
          fail($sformatf("beat of context %0d lost", context_id));
      end

      if (trace)
        $display("%0t fill %0d %0d %0d %0d room %b in %0d/%0d send %0d", $time, dut.fill_q[0], dut.fill_q[1], dut.fill_q[2], dut.fill_q[3],
                 s_axis_room, dut.in_valid_q, dut.in_tid_q, beat_q[0].size());
      if (trace && dut.s2_valid_q)
        $display("%0t step context %0d mode %0d collected %0d offset %0d avail %0d last %0d remaining %0d go %0d pop %0d error %0d cause %0d dispatch %0d",
                 $time, dut.s2_context_q, dut.s2_mode_q, dut.s2_collected_q, dut.s2_offset_q, dut.s2_avail_q, dut.s2_last_q,
                 dut.s2_remaining_q, dut.go, dut.step_pop, dut.step_error, dut.step_cause, dut.step_dispatch);

      // Inputs of this cycle, then its transfers
      drive_sender();
      drive_readies();
      if (test_name == "limit" && cycle % 600 == 100) stall_release = 300;
      if (test_name != "limit" && cycle % 2000 == 1000 && $urandom_range(0, 1) == 1) stall_release = 150;
      step_decoders();

      desc_valid_before = desc_valid_last;
      desc_valid_last   = desc_valid;
      desc_ready_before = desc_ready_last;
      desc_ready_last   = desc_ready;
      ferr_valid_last = ferr_valid;

      if (failures > 20) break;
      if (cycle > 20 && beat_q[0].size() == 0 && beat_q[1].size() == 0 && beat_q[2].size() == 0 && beat_q[3].size() == 0
          && allocated == released && dut.fill_q[0] == 0 && dut.fill_q[1] == 0 && dut.fill_q[2] == 0 && dut.fill_q[3] == 0
          && !dut.s2_valid_q && !dut.in_valid_q && !s_axis_tvalid && ferr_valid == 0 && desc_valid == 0 && ib_wr_valid == 0) begin
        int idle;
        idle = 0;
        for (int decoder = 0; decoder < NUM_DECODERS; decoder++) if (busy[decoder] == 1) idle++;
        if (idle == 0) break;
      end
    end

    for (int context_id = 0; context_id < 4; context_id++) begin
      if (expect_q[context_id].size() != 0) fail($sformatf("context %0d: %0d events not seen, first kind %0d cause %0d length %0d",
                                                 context_id, expect_q[context_id].size(), expect_q[context_id][0].kind,
                                                 expect_q[context_id][0].cause, expect_q[context_id][0].length));
      if (beat_q[context_id].size() != 0) fail($sformatf("context %0d: %0d beats not sent", context_id, beat_q[context_id].size()));
    end
    if (cycle >= limit_cycles) fail("watchdog");
    if (test_name == "limit" && full_cycles == 0) fail("sixteen chunks were never in flight");
    if (test_name == "config" && chunks_seen == 0) fail("no chunk seen");

    $display("FIGURE cycles %0d", cycle);
    $display("test %s latency %0d: %0d beats, %0d chunks, %0d errors, %0d cycles at sixteen in flight",
             test_name, latency, sent_beats, chunks_seen, errors_seen, full_cycles);
    $display("window reports %0d, chunks given behind a held window %0d, of them behind one other than the head %0d",
             clears_sent, held_dispatches, behind_head_dispatches);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

endmodule
