// ----------------------------------------------------------------------------
// dcmp_reorder_buffer.sv  Chunk pages, bank crossbar and in-order release
// ----------------------------------------------------------------------------

module dcmp_reorder_buffer
  import dcmp_pkg::*;
#(
  parameter int NUM_DECODERS = 4
) (
  input  logic                                      clk,
  input  logic                                      rst,

  // Chunk results
  input  logic [NUM_DECODERS-1:0]                   res_valid,
  input  logic [NUM_DECODERS-1:0][SEQ_BITS-1:0]     res_seq,
  input  logic [NUM_DECODERS-1:0][1:0]              res_tid,
  input  logic [NUM_DECODERS-1:0][LENGTH_BITS-1:0]  res_length,
  input  logic [NUM_DECODERS-1:0][2:0]              res_cause,
  input  logic [NUM_DECODERS-1:0]                   res_has_data,
  output logic [NUM_DECODERS-1:0]                   res_credit,

  // Window rows
  input  logic [NUM_DECODERS-1:0]                   drain_valid,
  input  logic [NUM_DECODERS-1:0][255:0]            drain_data,
  input  logic [NUM_DECODERS-1:0]                   drain_last,
  output logic [NUM_DECODERS-1:0]                   drain_credit,

  // Framing errors
  input  logic                                      ferr_valid,
  output logic                                      ferr_ready,
  input  logic [SEQ_BITS-1:0]                       ferr_seq,
  input  logic [1:0]                                ferr_tid,
  input  logic [2:0]                                ferr_cause,

  output logic                                      seq_release,

  // Decoder windows left by their last chunk
  output logic [NUM_DECODERS-1:0]                   window_clear,
  output logic [NUM_DECODERS-1:0][SEQ_BITS-1:0]     window_clear_seq,

  // Output stream
  output logic [255:0]                              m_axis_tdata,
  output logic [31:0]                               m_axis_tkeep,
  output logic                                      m_axis_tlast,
  output logic [1:0]                                m_axis_tid,
  output logic [3:0]                                m_axis_tuser,
  output logic                                      m_axis_tvalid,
  input  logic                                      m_axis_tready
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int SLOTS         = MAX_IN_FLIGHT;
  localparam int SLOT_BITS     = $clog2(SLOTS);
  localparam int PAGES         = 64;
  localparam int PAGE_BITS     = 6;
  localparam int PAIR_BITS     = 4;
  localparam int BANK_PAIRS    = 4;
  localparam int WORD_BITS     = 8;
  localparam int BEAT_BITS     = 11;
  localparam int COUNT_BITS    = 12;
  localparam int PORT_BITS     = 2;
  localparam int LATER_RESERVE = 4;
  localparam int OUT_ENTRIES   = 4;
  localparam int QUEUE_DEPTH   = OUT_ENTRIES - 1;
  localparam int ROW_SLOTS     = DRAIN_CREDITS;
  localparam int ROW_BITS      = $clog2(ROW_SLOTS + 1);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Receive slots for the copy engines
  logic [NUM_DECODERS-1:0]                 result_held;
  logic [NUM_DECODERS-1:0][SLOT_BITS-1:0]  result_slot;
  logic [NUM_DECODERS-1:0][1:0]            result_tid;
  logic [NUM_DECODERS-1:0][2:0]            result_cause;
  logic [NUM_DECODERS-1:0]                 result_has_data;
  logic [NUM_DECODERS-1:0][LENGTH_BITS-1:0] result_length;
  logic [NUM_DECODERS-1:0]                 result_empty;
  logic [NUM_DECODERS-1:0][BEAT_BITS-1:0]  result_last_beat;
  logic [NUM_DECODERS-1:0][4:0]            result_tail;
  logic [NUM_DECODERS-1:0][ROW_BITS-1:0]   row_count;
  logic [NUM_DECODERS-1:0][ROW_SLOTS-1:0]  row_write_slot;
  logic [NUM_DECODERS-1:0][ROW_SLOTS-1:0]  row_read_slot;
  logic [NUM_DECODERS-1:0][ROW_SLOTS-1:0][255:0] row_queue_data;
  logic [NUM_DECODERS-1:0][ROW_SLOTS-1:0]  row_queue_last;
  logic [NUM_DECODERS-1:0]                 row_held;
  logic [NUM_DECODERS-1:0][255:0]          row_data;
  logic [NUM_DECODERS-1:0]                 row_last;
  logic [NUM_DECODERS-1:0][SEQ_BITS-1:0]   window_seq;

  // Chunk slots, indexed by the low bits of the sequence number
  logic [SLOTS-1:0]                        slot_valid;
  logic [SLOTS-1:0]                        slot_empty;
  logic [SLOTS-1:0]                        slot_drained;
  logic [SLOTS-1:0][NUM_DECODERS-1:0]      slot_port;
  logic [SLOTS-1:0][1:0]                   slot_tid;
  logic [SLOTS-1:0][2:0]                   slot_cause;
  logic [SLOTS-1:0][BEAT_BITS-1:0]         slot_last_beat;
  logic [SLOTS-1:0][4:0]                   slot_tail;
  logic [SLOTS-1:0][PAGE_BITS-1:0]         slot_first_page;

  // Drain ports
  logic [NUM_DECODERS-1:0]                 port_active;
  logic [NUM_DECODERS-1:0]                 port_has_page;
  logic [NUM_DECODERS-1:0]                 port_has_next;
  logic [NUM_DECODERS-1:0]                 port_first;
  logic [NUM_DECODERS-1:0]                 port_head;
  logic [NUM_DECODERS-1:0][SLOT_BITS-1:0]  port_slot;
  logic [NUM_DECODERS-1:0][PAGE_BITS-1:0]  port_page;
  logic [NUM_DECODERS-1:0][PAGE_BITS-1:0]  port_next_page;
  logic [NUM_DECODERS-1:0][PAGE_BITS+1:0]  port_pages_left;
  logic [NUM_DECODERS-1:0][PAIR_BITS-1:0]  port_pair;
  logic [NUM_DECODERS-1:0][COUNT_BITS-1:0] port_written;
  logic [NUM_DECODERS-1:0]                 port_take;
  logic [NUM_DECODERS-1:0][BANK_PAIRS-1:0] port_bank_select;
  logic [PORT_BITS-1:0]                    rotate;

  // Pages
  logic [PAGES-1:0]                        free_map;
  logic [PAGES-1:0][PAGE_BITS-1:0]         page_link;
  logic                                    spare_valid;
  logic [PAGE_BITS-1:0]                    spare_page;
  logic [PAGE_BITS:0]                      free_count;

  // Release
  logic [SEQ_BITS-1:0]                     head_seq;
  logic [SLOTS-1:0]                        head_select;
  logic [BEAT_BITS-1:0]                    release_beat;
  logic [PAGE_BITS-1:0]                    release_page;
  logic                                    release_go;
  logic [2:0]                              credits_used;

  // Release pipeline, macro access and read data
  logic                                    access_valid;
  logic [1:0]                              access_pair;
  logic                                    access_last;
  logic [5:0]                              access_count;
  logic [1:0]                              access_tid;
  logic [2:0]                              access_cause;
  logic                                    read_valid;
  logic [BANK_PAIRS-1:0]                   read_select;
  logic                                    read_last;
  logic [31:0]                             read_keep;
  logic [1:0]                              read_tid;
  logic [2:0]                              read_cause;

  // Bank pair inputs, straight to the macro pins
  logic [BANK_PAIRS-1:0]                   bank_ce;
  logic [BANK_PAIRS-1:0]                   bank_we;
  logic [BANK_PAIRS-1:0][WORD_BITS-1:0]    bank_addr;
  logic [BANK_PAIRS-1:0][255:0]            bank_wdata;
  logic [BANK_PAIRS-1:0][255:0]            bank_rdata;

  // Output queue behind the output register
  logic [QUEUE_DEPTH-1:0][255:0]           queue_data;
  logic [QUEUE_DEPTH-1:0][31:0]            queue_keep;
  logic [QUEUE_DEPTH-1:0]                  queue_last;
  logic [QUEUE_DEPTH-1:0][1:0]             queue_tid;
  logic [QUEUE_DEPTH-1:0][2:0]             queue_cause;
  logic [1:0]                              queue_read;
  logic [1:0]                              queue_write;
  logic [1:0]                              queue_fill;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Results and rows arrive as one-cycle pulses, each against a credit for a
  // slot here. A result waits in its slot until the port is idle, and the rows
  // in the port's queue until the port takes them. The sizes are derived from
  // the registered length.
  logic [NUM_DECODERS-1:0][LENGTH_BITS-1:0] length_less_one;
  logic [NUM_DECODERS-1:0]                 result_fire;
  logic [NUM_DECODERS-1:0]                 drain_fire;
  logic [NUM_DECODERS-1:0]                 result_held_next;
  logic [NUM_DECODERS-1:0][ROW_BITS-1:0]   row_count_next;
  logic [NUM_DECODERS-1:0][ROW_BITS-1:0]   row_remaining;
  logic [NUM_DECODERS-1:0]                 row_waiting;
  logic [NUM_DECODERS-1:0]                 row_full;
  logic                                    error_fire;

  always_comb begin
    error_fire = ferr_valid && ferr_ready;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      length_less_one[d]  = result_length[d] - 1'b1;
      result_empty[d]     = !result_has_data[d] || (result_length[d] == '0);
      result_last_beat[d] = length_less_one[d][5 +: BEAT_BITS];
      result_tail[d]      = result_length[d][4:0];
      result_fire[d]      = result_held[d] && !port_active[d];

      // The credit flop is set for exactly the cycles in which the port takes
      // its head row, so it is the take itself
      row_held[d]   = row_count[d] != '0;
      row_full[d]   = row_count[d] == ROW_BITS'(ROW_SLOTS);
      drain_fire[d] = drain_credit[d];
      row_data[d]   = '0;
      row_last[d]   = 1'b0;
      for (int entry = 0; entry < ROW_SLOTS; entry++) begin
        row_data[d] = row_data[d] | (row_queue_data[d][entry] & {256{row_read_slot[d][entry]}});
        row_last[d] = row_last[d] | (row_queue_last[d][entry] & row_read_slot[d][entry]);
      end

      result_held_next[d] = (result_held[d] && !result_fire[d]) || res_valid[d];

      // A row's valid only selects between counts formed from registers
      row_remaining[d] = row_count[d] - ROW_BITS'(drain_fire[d]);
      if (drain_valid[d]) begin
        row_count_next[d] = row_remaining[d] + ROW_BITS'(1);
        row_waiting[d]    = 1'b1;
      end else begin
        row_count_next[d] = row_remaining[d];
        row_waiting[d]    = row_remaining[d] != '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release issue
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0]                    head_slot;
  logic                                    head_valid;
  logic                                    head_empty;
  logic                                    head_drained;
  logic [BEAT_BITS-1:0]                    head_last_beat;
  logic [4:0]                              head_tail;
  logic [PAGE_BITS-1:0]                    head_first_page;
  logic [1:0]                              head_tid;
  logic [2:0]                              head_cause;
  logic [NUM_DECODERS-1:0]                 head_port;
  logic [SLOTS-1:0]                        after_select;
  logic                                    after_valid;
  logic                                    after_empty;
  logic                                    after_drained;
  logic [NUM_DECODERS-1:0]                 after_port;
  logic                                    issue;
  logic                                    issue_data;
  logic                                    issue_last;
  logic [PAGE_BITS-1:0]                    issue_page;
  logic [5:0]                              issue_count;
  logic                                    link_free;
  logic                                    last_free;
  logic [SEQ_BITS-1:0]                     head_seq_next;
  logic [SLOTS-1:0]                        head_select_next;
  logic [BEAT_BITS-1:0]                    release_beat_next;
  logic [PAGE_BITS-1:0]                    release_page_next;

  always_comb begin
    head_slot    = head_seq[SLOT_BITS-1:0];
    after_select = {head_select[SLOTS-2:0], head_select[SLOTS-1]};

    // Head and next slot fields, selected by one-hot masks
    head_valid      = |(slot_valid & head_select);
    head_empty      = |(slot_empty & head_select);
    head_drained    = |(slot_drained & head_select);
    after_valid     = |(slot_valid & after_select);
    after_empty     = |(slot_empty & after_select);
    after_drained   = |(slot_drained & after_select);
    head_last_beat  = '0;
    head_tail       = '0;
    head_first_page = '0;
    head_tid        = '0;
    head_cause      = '0;
    head_port       = '0;
    after_port      = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_last_beat  = head_last_beat  | (slot_last_beat[s]  & {BEAT_BITS{head_select[s]}});
      head_tail       = head_tail       | (slot_tail[s]       & {5{head_select[s]}});
      head_first_page = head_first_page | (slot_first_page[s] & {PAGE_BITS{head_select[s]}});
      head_tid        = head_tid        | (slot_tid[s]        & {2{head_select[s]}});
      head_cause      = head_cause      | (slot_cause[s]      & {3{head_select[s]}});
      head_port       = head_port       | (slot_port[s]       & {NUM_DECODERS{head_select[s]}});
      after_port      = after_port      | (slot_port[s]       & {NUM_DECODERS{after_select[s]}});
    end

    issue       = release_go && (credits_used != 3'(OUT_ENTRIES));
    issue_data  = issue && !head_empty;
    issue_last  = head_empty || (release_beat == head_last_beat);

    // Page of the beat, following the chunk's links
    if (release_beat == '0) begin
      issue_page = head_first_page;
    end else if (release_beat[PAIR_BITS-1:0] == '0) begin
      issue_page = page_link[release_page];
    end else begin
      issue_page = release_page;
    end

    // Bytes in the beat
    if (head_empty) begin
      issue_count = 6'd0;
    end else if (issue_last && (head_tail != '0)) begin
      issue_count = {1'b0, head_tail};
    end else begin
      issue_count = 6'd32;
    end

    // A page is freed only once the release has followed its link, since a
    // page given out again gets its link rewritten when its new owner fills it
    link_free = issue_data && (release_beat != '0) && (release_beat[PAIR_BITS-1:0] == '0);
    last_free = issue_data && issue_last;

    head_seq_next     = head_seq;
    head_select_next  = head_select;
    release_beat_next = release_beat;
    release_page_next = release_page;
    if (issue) begin
      release_page_next = issue_page;
      if (issue_last) begin
        head_seq_next     = head_seq + 1'b1;
        head_select_next  = after_select;
        release_beat_next = '0;
      end else begin
        release_beat_next = release_beat + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain ports and pages
  // --------------------------------------------------------------------------

  logic [NUM_DECODERS-1:0]                 page_end;
  logic [NUM_DECODERS-1:0]                 port_active_next;
  logic [NUM_DECODERS-1:0]                 port_has_page_next;
  logic [NUM_DECODERS-1:0]                 port_has_next_next;
  logic [NUM_DECODERS-1:0]                 port_first_next;
  logic [NUM_DECODERS-1:0]                 port_head_next;
  logic [NUM_DECODERS-1:0][SLOT_BITS-1:0]  port_slot_next;
  logic [NUM_DECODERS-1:0][PAGE_BITS-1:0]  port_page_next;
  logic [NUM_DECODERS-1:0][PAGE_BITS-1:0]  port_next_page_next;
  logic [NUM_DECODERS-1:0][PAGE_BITS+1:0]  port_pages_left_next;
  logic [NUM_DECODERS-1:0][PAIR_BITS-1:0]  port_pair_next;
  logic [NUM_DECODERS-1:0][COUNT_BITS-1:0] port_written_next;
  logic [NUM_DECODERS-1:0]                 port_writable;

  // Page allocation
  logic [NUM_DECODERS-1:0]                 need_page;
  logic [NUM_DECODERS-1:0]                 head_need;
  logic [NUM_DECODERS-1:0]                 grant;
  logic                                    granted;
  logic [PAGE_BITS-1:0]                    first_free;
  logic [PAGES-1:0]                        free_map_next;
  logic                                    spare_valid_next;
  logic [PAGE_BITS-1:0]                    spare_page_next;
  logic [PAGE_BITS:0]                      free_count_next;

  // Slot table
  logic [SLOTS-1:0]                        slot_valid_next;
  logic [SLOTS-1:0]                        slot_empty_next;
  logic [SLOTS-1:0]                        slot_drained_next;
  logic [SLOTS-1:0][NUM_DECODERS-1:0]      slot_port_next;
  logic [SLOTS-1:0][1:0]                   slot_tid_next;
  logic [SLOTS-1:0][2:0]                   slot_cause_next;
  logic [SLOTS-1:0][BEAT_BITS-1:0]         slot_last_beat_next;
  logic [SLOTS-1:0][4:0]                   slot_tail_next;
  logic [SLOTS-1:0][PAGE_BITS-1:0]         slot_first_page_next;
  logic [PAGES-1:0][PAGE_BITS-1:0]         page_link_next;

  always_comb begin
    // Page requests from registered state only. A port asks for the page
    // after its current one while it fills the current one, so the page
    // decision is off the path of this cycle's handshakes.
    for (int d = 0; d < NUM_DECODERS; d++) begin
      need_page[d] = port_active[d] && (port_pages_left[d] != '0)
                  && !(port_has_page[d] && port_has_next[d]);
      head_need[d] = need_page[d] && port_head[d];
    end

    // Lowest free page, taken into the spare register
    first_free = '0;
    for (int p = PAGES - 1; p >= 0; p--) begin
      if (free_map[p]) begin
        first_free = PAGE_BITS'(p);
      end
    end

    // The head chunk takes the spare page first; later chunks leave four
    grant   = '0;
    granted = 1'b0;
    if (spare_valid) begin
      if (head_need != '0) begin
        grant   = head_need;
        granted = 1'b1;
      end else if (free_count > (PAGE_BITS+1)'(LATER_RESERVE)) begin
        for (int i = 0; i < NUM_DECODERS; i++) begin
          for (int d = 0; d < NUM_DECODERS; d++) begin
            if (!granted && need_page[d] && (((d + NUM_DECODERS - int'(rotate)) % NUM_DECODERS) == i)) begin
              grant[d] = 1'b1;
              granted  = 1'b1;
            end
          end
        end
      end
    end

    // Port updates
    slot_first_page_next = slot_first_page;
    page_link_next       = page_link;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      page_end[d]             = drain_fire[d] && (port_pair[d] == '1) && !row_last[d];
      port_active_next[d]     = port_active[d];
      port_has_page_next[d]   = port_has_page[d];
      port_has_next_next[d]   = port_has_next[d];
      port_first_next[d]      = port_first[d];
      port_slot_next[d]       = port_slot[d];
      port_page_next[d]       = port_page[d];
      port_next_page_next[d]  = port_next_page[d];
      port_pages_left_next[d] = port_pages_left[d];
      port_pair_next[d]       = port_pair[d];
      port_written_next[d]    = port_written[d];

      if (drain_fire[d]) begin
        port_pair_next[d]    = port_pair[d] + 1'b1;
        port_written_next[d] = port_written[d] + 1'b1;
        if (row_last[d]) begin
          port_active_next[d]   = 1'b0;
          port_has_page_next[d] = 1'b0;
        end
      end

      // Next page becomes the current one at the page end
      // Without it the port keeps its full page, to link the next one to
      if (page_end[d]) begin
        port_has_page_next[d] = port_has_next[d];
        port_has_next_next[d] = 1'b0;
        if (port_has_next[d]) begin
          port_page_next[d] = port_next_page[d];
        end
      end

      // Rows written from the next cycle on, before this cycle's grant
      port_writable[d] = port_active_next[d] && port_has_page_next[d];

      // Granted page, linked behind the port's current page
      if (grant[d]) begin
        port_pages_left_next[d] = port_pages_left[d] - 1'b1;
        port_first_next[d]      = 1'b0;
        if (port_first[d]) begin
          slot_first_page_next[port_slot[d]] = spare_page;
        end else begin
          page_link_next[port_page[d]] = spare_page;
        end
        if (!port_has_page[d] || page_end[d]) begin
          port_has_page_next[d] = 1'b1;
          port_page_next[d]     = spare_page;
        end else begin
          port_has_next_next[d]  = 1'b1;
          port_next_page_next[d] = spare_page;
        end
      end

      if (result_fire[d]) begin
        port_active_next[d]     = !result_empty[d];
        port_has_page_next[d]   = 1'b0;
        port_has_next_next[d]   = 1'b0;
        port_first_next[d]      = 1'b1;
        port_slot_next[d]       = result_slot[d];
        port_pages_left_next[d] = result_empty[d] ? '0
                                : (PAGE_BITS+2)'(result_last_beat[d][BEAT_BITS-1:4]) + 1'b1;
        port_pair_next[d]       = '0;
        port_written_next[d]    = '0;
      end

      // Head match for both outcomes of the release, selected last
      if (issue && issue_last) begin
        port_head_next[d] = (port_slot_next[d] == SLOT_BITS'(head_slot + 1'b1));
      end else begin
        port_head_next[d] = (port_slot_next[d] == head_slot);
      end
    end

    // Slot table updates
    slot_valid_next      = slot_valid;
    slot_empty_next      = slot_empty;
    slot_drained_next    = slot_drained;
    slot_port_next       = slot_port;
    slot_tid_next        = slot_tid;
    slot_cause_next      = slot_cause;
    slot_last_beat_next  = slot_last_beat;
    slot_tail_next       = slot_tail;

    if (issue && issue_last) begin
      slot_valid_next[head_slot] = 1'b0;
    end

    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (result_fire[d]) begin
        slot_valid_next[result_slot[d]]     = 1'b1;
        slot_empty_next[result_slot[d]]     = result_empty[d];
        slot_drained_next[result_slot[d]]   = 1'b0;
        slot_port_next[result_slot[d]]      = NUM_DECODERS'(1) << d;
        slot_tid_next[result_slot[d]]       = result_tid[d];
        slot_cause_next[result_slot[d]]     = result_cause[d];
        slot_last_beat_next[result_slot[d]] = result_last_beat[d];
        slot_tail_next[result_slot[d]]      = result_tail[d];
      end
      if (drain_fire[d] && row_last[d]) begin
        slot_drained_next[port_slot[d]] = 1'b1;
      end
    end

    if (error_fire) begin
      slot_valid_next[ferr_seq[SLOT_BITS-1:0]]   = 1'b1;
      slot_empty_next[ferr_seq[SLOT_BITS-1:0]]   = 1'b1;
      slot_drained_next[ferr_seq[SLOT_BITS-1:0]] = 1'b0;
      slot_port_next[ferr_seq[SLOT_BITS-1:0]]    = '0;
      slot_tid_next[ferr_seq[SLOT_BITS-1:0]]     = ferr_tid;
      slot_cause_next[ferr_seq[SLOT_BITS-1:0]]   = ferr_cause;
    end

    // Free list
    free_map_next    = free_map;
    spare_valid_next = spare_valid && !granted;
    spare_page_next  = spare_page;
    if (link_free) begin
      free_map_next[release_page] = 1'b1;
    end
    if (last_free) begin
      free_map_next[issue_page] = 1'b1;
    end

    // A chunk's last beat always finds a page in the free map. Later chunks
    // leave LATER_RESERVE pages free and the head chunk holds two at its end,
    // so only a link step can refill the spare straight from the release.
    if (!spare_valid_next && (free_map != '0)) begin
      spare_valid_next          = 1'b1;
      spare_page_next           = first_free;
      free_map_next[first_free] = 1'b0;
    end else if (!spare_valid_next && link_free) begin
      spare_valid_next            = 1'b1;
      spare_page_next             = release_page;
      free_map_next[release_page] = 1'b0;
    end
    free_count_next = free_count + (PAGE_BITS+1)'(link_free) + (PAGE_BITS+1)'(last_free)
                    - (PAGE_BITS+1)'(granted);
  end

  // --------------------------------------------------------------------------
  // Release reservation and drain grants for the next cycle
  // --------------------------------------------------------------------------

  // A head row counts as readable one cycle after its write was taken, so
  // the reservation never depends on the drain handshakes of this cycle.
  // The release reserves its bank pair only when it will hold a credit, so
  // a stalled output does not block the drains. Every register that
  // m_axis_tready reaches is computed for both of its values, and the port
  // only selects between them in front of the flop.
  logic [NUM_DECODERS-1:0]                 stay_below;
  logic [NUM_DECODERS-1:0]                 step_below;
  logic [NUM_DECODERS-1:0]                 written_any;
  logic                                    stay_readable;
  logic                                    step_readable;
  logic                                    after_readable;
  logic                                    go_readable;
  logic                                    go_empty;
  logic                                    room_held;
  logic                                    room_depart;
  logic                                    release_go_held;
  logic                                    release_go_depart;
  logic                                    go_bank_held;
  logic                                    go_bank_depart;
  logic [1:0]                              go_pair;
  logic [1:0][NUM_DECODERS-1:0]            eligible;
  logic [1:0][NUM_DECODERS-1:0]            grant_case;
  logic [NUM_DECODERS-1:0][1:0]            port_bank_pair;
  logic [NUM_DECODERS-1:0]                 take_held;
  logic [NUM_DECODERS-1:0]                 take_depart;
  logic [NUM_DECODERS-1:0]                 credit_held;
  logic [NUM_DECODERS-1:0]                 credit_depart;
  logic [NUM_DECODERS-1:0][BANK_PAIRS-1:0] bank_select_held;
  logic [NUM_DECODERS-1:0][BANK_PAIRS-1:0] bank_select_depart;
  logic [PORT_BITS-1:0]                    rotate_next;

  always_comb begin
    // Readable next beat for each outcome of this cycle's issue
    for (int d = 0; d < NUM_DECODERS; d++) begin
      stay_below[d]  = {1'b0, release_beat} < port_written[d];
      step_below[d]  = ({1'b0, release_beat} + 1'b1) < port_written[d];
      written_any[d] = port_written[d] != '0;
    end
    stay_readable  = head_valid
                  && (head_empty || head_drained || ((head_port & stay_below) != '0));
    step_readable  = head_valid
                  && (head_drained || ((head_port & step_below) != '0));
    after_readable = after_valid
                  && (after_empty || after_drained || ((after_port & written_any) != '0));

    if (!issue) begin
      go_readable = stay_readable;
      go_empty    = head_empty;
    end else if (!issue_last) begin
      go_readable = step_readable;
      go_empty    = 1'b0;
    end else begin
      go_readable = after_readable;
      go_empty    = after_empty;
    end

    room_held         = (credits_used + 3'(issue)) != 3'(OUT_ENTRIES);
    room_depart       = room_held || m_axis_tvalid;
    release_go_held   = go_readable && (go_empty || room_held);
    release_go_depart = go_readable && (go_empty || room_depart);
    go_bank_held      = go_readable && !go_empty && room_held;
    go_bank_depart    = go_readable && !go_empty && room_depart;
    go_pair           = release_beat_next[1:0];

    // Bank pairs: release first, then the ports in rotating order
    for (int d = 0; d < NUM_DECODERS; d++) begin
      port_bank_pair[d] = port_pair_next[d][1:0];
    end

    for (int c = 0; c < 2; c++) begin
      for (int d = 0; d < NUM_DECODERS; d++) begin
        eligible[c][d] = port_writable[d]
                      && !((c == 1) && (port_bank_pair[d] == go_pair));
      end
      for (int d = 0; d < NUM_DECODERS; d++) begin
        grant_case[c][d] = eligible[c][d];
        for (int e = 0; e < NUM_DECODERS; e++) begin
          if ((e != d) && eligible[c][e] && (port_bank_pair[e] == port_bank_pair[d])
              && (((e + NUM_DECODERS - int'(rotate)) % NUM_DECODERS) < ((d + NUM_DECODERS - int'(rotate)) % NUM_DECODERS))) begin
            grant_case[c][d] = 1'b0;
          end
        end
      end
    end

    // A granted port takes its head row next cycle if the queue holds one,
    // and that frees a slot, so the credit goes out with the take
    for (int d = 0; d < NUM_DECODERS; d++) begin
      take_held[d]     = go_bank_held ? grant_case[1][d] : grant_case[0][d];
      take_depart[d]   = go_bank_depart ? grant_case[1][d] : grant_case[0][d];
      credit_held[d]   = take_held[d] && row_waiting[d];
      credit_depart[d] = take_depart[d] && row_waiting[d];
      for (int k = 0; k < BANK_PAIRS; k++) begin
        bank_select_held[d][k]   = take_held[d] && (port_bank_pair[d] == 2'(k));
        bank_select_depart[d][k] = take_depart[d] && (port_bank_pair[d] == 2'(k));
      end
    end

    if (int'(rotate) == NUM_DECODERS - 1) begin
      rotate_next = '0;
    end else begin
      rotate_next = rotate + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank pair inputs
  // --------------------------------------------------------------------------

  logic [BANK_PAIRS-1:0]                   bank_ce_next;
  logic [BANK_PAIRS-1:0]                   bank_we_next;
  logic [BANK_PAIRS-1:0][WORD_BITS-1:0]    bank_addr_next;
  logic [BANK_PAIRS-1:0][255:0]            bank_wdata_next;

  always_comb begin
    for (int k = 0; k < BANK_PAIRS; k++) begin
      bank_ce_next[k]    = 1'b0;
      bank_we_next[k]    = 1'b0;
      bank_addr_next[k]  = bank_addr[k];
      bank_wdata_next[k] = '0;
      for (int d = 0; d < NUM_DECODERS; d++) begin
        bank_wdata_next[k] = bank_wdata_next[k] | (row_data[d] & {256{port_bank_select[d][k]}});
        if (port_bank_select[d][k]) begin
          bank_ce_next[k]   = row_held[d];
          bank_we_next[k]   = 1'b1;
          bank_addr_next[k] = {port_page[d], port_pair[d][PAIR_BITS-1:2]};
        end
      end
      if (issue_data && (release_beat[1:0] == 2'(k))) begin
        bank_ce_next[k]   = 1'b1;
        bank_we_next[k]   = 1'b0;
        bank_addr_next[k] = {issue_page, release_beat[PAIR_BITS-1:2]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2 * BANK_PAIRS; b++) begin : g_bank
    dcmp_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b / 2]),
      .we    (bank_we[b / 2]),
      .addr  (bank_addr[b / 2]),
      .wdata (bank_wdata[b / 2][128 * (b % 2) +: 128]),
      .rdata (bank_rdata[b / 2][128 * (b % 2) +: 128])
    );
  end

  // --------------------------------------------------------------------------
  // Output register and queue
  // --------------------------------------------------------------------------

  // The next beat is formed without m_axis_tready, which then only selects
  // between it and the beat held in the output register
  logic [255:0]                            land_data;
  logic                                    queue_any;
  logic                                    push_free;
  logic                                    push_held;
  logic [1:0]                              queue_write_step;
  logic [1:0]                              queue_read_step;
  logic [255:0]                            out_data_next;
  logic [31:0]                             out_keep_next;
  logic                                    out_last_next;
  logic [1:0]                              out_tid_next;
  logic [2:0]                              out_cause_next;
  logic                                    out_valid_next;
  logic [3:0]                              out_user_next;
  logic [255:0]                            hold_data;
  logic [31:0]                             hold_keep;
  logic                                    hold_last;
  logic [1:0]                              hold_tid;
  logic [3:0]                              hold_user;

  always_comb begin
    land_data = '0;
    for (int k = 0; k < BANK_PAIRS; k++) begin
      land_data = land_data | (bank_rdata[k] & {256{read_select[k]}});
    end
    queue_any = queue_fill != '0;

    // Queue moves when the output register is free, or when it is not. The
    // queue holds beats only behind a full output register, so it never
    // drains into an empty one.
    push_free = read_valid && queue_any;
    push_held = read_valid && m_axis_tvalid;

    queue_write_step = (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 1'b1;
    queue_read_step  = (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 1'b1;

    if (queue_any) begin
      out_data_next  = queue_data[queue_read];
      out_keep_next  = queue_keep[queue_read];
      out_last_next  = queue_last[queue_read];
      out_tid_next   = queue_tid[queue_read];
      out_cause_next = queue_cause[queue_read];
    end else begin
      out_data_next  = land_data;
      out_keep_next  = read_keep;
      out_last_next  = read_last;
      out_tid_next   = read_tid;
      out_cause_next = read_cause;
    end
    out_valid_next = queue_any || read_valid;
    if (!out_valid_next) begin
      out_keep_next  = '0;
      out_last_next  = 1'b0;
      out_tid_next   = '0;
      out_cause_next = CAUSE_NONE;
    end
    out_user_next  = {out_cause_next, out_cause_next != CAUSE_NONE};

    // Held beat, or the next one into an empty register
    hold_data = m_axis_tvalid ? m_axis_tdata : out_data_next;
    hold_keep = m_axis_tvalid ? m_axis_tkeep : out_keep_next;
    hold_last = m_axis_tvalid ? m_axis_tlast : out_last_next;
    hold_tid  = m_axis_tvalid ? m_axis_tid   : out_tid_next;
    hold_user = m_axis_tvalid ? m_axis_tuser : out_user_next;
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic                                    out_free;

  assign out_free = !m_axis_tvalid || m_axis_tready;

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      result_held      <= '0;
      res_credit       <= '0;
      row_count        <= '0;
      row_write_slot   <= {NUM_DECODERS{ROW_SLOTS'(1)}};
      row_read_slot    <= {NUM_DECODERS{ROW_SLOTS'(1)}};
      slot_valid       <= '0;
      slot_empty       <= '0;
      slot_drained     <= '0;
      slot_port        <= '0;
      port_active      <= '0;
      port_has_page    <= '0;
      port_has_next    <= '0;
      port_first       <= '0;
      port_head        <= '1;
      port_slot        <= '0;
      port_pages_left  <= '0;
      port_pair        <= '0;
      port_written     <= '0;
      port_take        <= '0;
      port_bank_select <= '0;
      rotate           <= '0;
      free_map         <= '1;
      spare_valid      <= 1'b0;
      free_count       <= (PAGE_BITS+1)'(PAGES);
      head_seq         <= '0;
      head_select      <= SLOTS'(1);
      release_beat     <= '0;
      release_go       <= 1'b0;
      credits_used     <= '0;
      access_valid     <= 1'b0;
      read_valid       <= 1'b0;
      bank_ce          <= '0;
      bank_we          <= '0;
      queue_read       <= '0;
      queue_write      <= '0;
      queue_fill       <= '0;
      drain_credit     <= '0;
      ferr_ready       <= 1'b0;
      seq_release      <= 1'b0;
      m_axis_tvalid    <= 1'b0;
      m_axis_tkeep     <= '0;
      m_axis_tlast     <= 1'b0;
      m_axis_tid       <= '0;
      m_axis_tuser     <= '0;
    end else begin
      result_held      <= result_held_next;
      res_credit       <= result_fire;
      row_count        <= row_count_next;
      for (int d = 0; d < NUM_DECODERS; d++) begin
        if (drain_valid[d]) begin
          row_write_slot[d] <= {row_write_slot[d][ROW_SLOTS-2:0], row_write_slot[d][ROW_SLOTS-1]};
        end
        if (drain_fire[d]) begin
          row_read_slot[d] <= {row_read_slot[d][ROW_SLOTS-2:0], row_read_slot[d][ROW_SLOTS-1]};
        end
      end
      slot_valid       <= slot_valid_next;
      slot_empty       <= slot_empty_next;
      slot_drained     <= slot_drained_next;
      slot_port        <= slot_port_next;
      port_active      <= port_active_next;
      port_has_page    <= port_has_page_next;
      port_has_next    <= port_has_next_next;
      port_first       <= port_first_next;
      port_head        <= port_head_next;
      port_slot        <= port_slot_next;
      port_pages_left  <= port_pages_left_next;
      port_pair        <= port_pair_next;
      port_written     <= port_written_next;
      rotate           <= rotate_next;
      free_map         <= free_map_next;
      spare_valid      <= spare_valid_next;
      free_count       <= free_count_next;
      head_seq         <= head_seq_next;
      head_select      <= head_select_next;
      release_beat     <= release_beat_next;
      access_valid     <= issue;
      read_valid       <= access_valid;
      bank_ce          <= bank_ce_next;
      bank_we          <= bank_we_next;
      ferr_ready       <= 1'b1;

      // Final selects on m_axis_tready
      if (m_axis_tready) begin
        release_go       <= release_go_depart;
        port_take        <= take_depart;
        drain_credit     <= credit_depart;
        port_bank_select <= bank_select_depart;
        credits_used     <= credits_used + 3'(issue) - 3'(m_axis_tvalid);
        seq_release      <= m_axis_tvalid && m_axis_tlast;
        if (push_free) begin
          queue_write <= queue_write_step;
        end
        if (queue_any) begin
          queue_read <= queue_read_step;
        end
        queue_fill <= queue_fill + 2'(push_free) - 2'(queue_any);
      end else begin
        release_go       <= release_go_held;
        port_take        <= take_held;
        drain_credit     <= credit_held;
        port_bank_select <= bank_select_held;
        credits_used     <= credits_used + 3'(issue);
        seq_release      <= 1'b0;
        if (push_held) begin
          queue_write <= queue_write_step;
        end
        queue_fill <= queue_fill + 2'(push_held);
      end

      // Output register
      if (m_axis_tready) begin
        m_axis_tvalid <= out_valid_next;
        m_axis_tkeep  <= out_keep_next;
        m_axis_tlast  <= out_last_next;
        m_axis_tid    <= out_tid_next;
        m_axis_tuser  <= out_user_next;
      end else begin
        m_axis_tvalid <= m_axis_tvalid || out_valid_next;
        m_axis_tkeep  <= hold_keep;
        m_axis_tlast  <= hold_last;
        m_axis_tid    <= hold_tid;
        m_axis_tuser  <= hold_user;
      end
    end
  end

  // Data state, no reset
  always_ff @(posedge clk) begin
    // The empty result slot and the free row slot at the write pointer follow
    // their buses every cycle, so that a valid only moves the pointers and
    // the tile's pins reach these flops through one select from registers
    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (!result_held[d]) begin
        result_slot[d]     <= res_seq[d][SLOT_BITS-1:0];
        result_tid[d]      <= res_tid[d];
        result_cause[d]    <= res_cause[d];
        result_has_data[d] <= res_has_data[d];
        result_length[d]   <= res_length[d];
      end

      for (int entry = 0; entry < ROW_SLOTS; entry++) begin
        if (row_write_slot[d][entry] && !row_full[d]) begin
          row_queue_data[d][entry] <= drain_data[d];
          row_queue_last[d][entry] <= drain_last[d];
        end
      end
    end

    slot_tid        <= slot_tid_next;
    slot_cause      <= slot_cause_next;
    slot_last_beat  <= slot_last_beat_next;
    slot_tail       <= slot_tail_next;
    slot_first_page <= slot_first_page_next;
    page_link       <= page_link_next;
    port_page       <= port_page_next;
    port_next_page  <= port_next_page_next;
    spare_page      <= spare_page_next;
    release_page    <= release_page_next;
    bank_addr       <= bank_addr_next;
    bank_wdata      <= bank_wdata_next;

    // Release pipeline
    access_pair  <= release_beat[1:0];
    access_last  <= issue_last;
    access_count <= issue_count;
    access_tid   <= head_tid;
    access_cause <= head_cause;
    read_select  <= BANK_PAIRS'(1) << access_pair;
    read_last    <= access_last;
    for (int i = 0; i < 32; i++) begin
      read_keep[i] <= (6'(i) < access_count);
    end
    read_tid     <= access_tid;
    read_cause   <= access_cause;

    // The entry at the write pointer is free or leaves in this cycle
    // whenever read data lands, so it is written without the push decision
    if (read_valid) begin
      queue_data[queue_write]  <= land_data;
      queue_keep[queue_write]  <= read_keep;
      queue_last[queue_write]  <= read_last;
      queue_tid[queue_write]   <= read_tid;
      queue_cause[queue_write] <= read_cause;
    end

    m_axis_tdata <= m_axis_tready ? out_data_next : hold_data;
  end

  // --------------------------------------------------------------------------
  // Window reports
  // --------------------------------------------------------------------------

  // A decoder's window is left once its result shows no rows or its last
  // row arrives, straight from the decoder's pins
  always_ff @(posedge clk) begin
    if (rst) begin
      window_clear <= '0;
    end else begin
      for (int d = 0; d < NUM_DECODERS; d++) begin
        window_clear[d] <= (res_valid[d] && (!res_has_data[d] || (res_length[d] == '0)))
                        || (drain_valid[d] && drain_last[d]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (res_valid[d]) begin
        window_seq[d]       <= res_seq[d];
        window_clear_seq[d] <= res_seq[d];
      end else begin
        window_clear_seq[d] <= window_seq[d];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checks start once a reset has been held for six cycles, longer than a
  // random start can show it through the synchronizer and the reset stages,
  // so that no check judges the random or unknown state before the reset has
  // acted.
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;

  // Ports whose last result announced rows that have not all arrived,
  // tracked only for the checks below
  logic [NUM_DECODERS-1:0] check_rows_due;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd6) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (rst && (reset_cycles == 3'd5)) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (rst) begin
        check_rows_due[d] <= 1'b0;
      end else if (res_valid[d]) begin
        check_rows_due[d] <= res_has_data[d] && (res_length[d] != '0);
      end else if (drain_valid[d] && drain_last[d]) begin
        check_rows_due[d] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (checks_armed === 1'b1)) begin
      for (int d = 0; d < NUM_DECODERS; d++) begin
        if (res_valid[d]) begin
          assert (!check_rows_due[d])
            else $error("reorder buffer: result before the last row of the previous chunk");
          assert (!result_held[d])
            else $error("reorder buffer: result while the result slot is full");
        end
        if (drain_valid[d]) begin
          assert (check_rows_due[d])
            else $error("reorder buffer: row without a result");
          assert (!row_full[d])
            else $error("reorder buffer: row while the row queue is full");
        end
        assert (drain_credit[d] == (port_take[d] && row_held[d]))
          else $error("reorder buffer: row credit differs from the take");
        if (result_fire[d]) begin
          assert (!slot_valid[result_slot[d]])
            else $error("reorder buffer: result for a slot in use");
        end
        if (drain_fire[d]) begin
          assert (row_last[d] == (port_written[d] == {1'b0, slot_last_beat[port_slot[d]]}))
            else $error("reorder buffer: drain_last does not match the result length");
          assert (port_has_page[d])
            else $error("reorder buffer: row taken without a page");
        end
        if (drain_fire[d] && row_last[d]) begin
          assert (!port_has_next[d] && (port_pages_left[d] == '0))
            else $error("reorder buffer: chunk ended with pages still allocated");
        end
      end
      if (error_fire) begin
        assert (!slot_valid[ferr_seq[SLOT_BITS-1:0]])
          else $error("reorder buffer: framing error for a slot in use");
      end
      for (int k = 0; k < BANK_PAIRS; k++) begin
        if (issue_data && (release_beat[1:0] == 2'(k))) begin
          for (int d = 0; d < NUM_DECODERS; d++) begin
            assert (!port_bank_select[d][k])
              else $error("reorder buffer: release and drain on one bank pair");
          end
        end
      end
      assert (head_select == (SLOTS'(1) << head_slot))
        else $error("reorder buffer: head select out of step");
      for (int d = 0; d < NUM_DECODERS; d++) begin
        assert (port_head[d] == (port_slot[d] == head_slot))
          else $error("reorder buffer: port head flag out of step");
      end
      assert (!(release_go && !head_empty && !issue))
        else $error("reorder buffer: bank pair reserved without a credit");
      assert ((head_need & (head_need - 1'b1)) == '0)
        else $error("reorder buffer: two ports hold the head chunk");
      assert (!(read_valid && !queue_any && !out_free && (queue_fill == 2'(QUEUE_DEPTH))))
        else $error("reorder buffer: output queue overflow");
      assert (!((m_axis_tready ? push_free : push_held) && (queue_fill == 2'(QUEUE_DEPTH))
                && !(m_axis_tready && queue_any)))
        else $error("reorder buffer: output queue overflow");
      assert (!queue_any || m_axis_tvalid)
        else $error("reorder buffer: queued beat behind an empty output register");
      assert (!last_free || (free_map != '0))
        else $error("reorder buffer: free map empty at the end of a chunk");
    end
  end

endmodule
