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
  output logic [NUM_DECODERS-1:0]                   res_ready,
  input  logic [NUM_DECODERS-1:0][SEQ_BITS-1:0]     res_seq,
  input  logic [NUM_DECODERS-1:0][1:0]              res_tid,
  input  logic [NUM_DECODERS-1:0][LENGTH_BITS-1:0]  res_length,
  input  logic [NUM_DECODERS-1:0][2:0]              res_cause,
  input  logic [NUM_DECODERS-1:0]                   res_has_data,

  // Window rows
  input  logic [NUM_DECODERS-1:0]                   drain_valid,
  output logic [NUM_DECODERS-1:0]                   drain_ready,
  input  logic [NUM_DECODERS-1:0][255:0]            drain_data,
  input  logic [NUM_DECODERS-1:0]                   drain_last,

  // Framing errors
  input  logic                                      ferr_valid,
  output logic                                      ferr_ready,
  input  logic [SEQ_BITS-1:0]                       ferr_seq,
  input  logic [1:0]                                ferr_tid,
  input  logic [2:0]                                ferr_cause,

  output logic                                      seq_release,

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

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Chunk slots, indexed by the low bits of the sequence number
  logic [SLOTS-1:0]                      slot_valid;
  logic [SLOTS-1:0]                      slot_empty;
  logic [SLOTS-1:0]                      slot_drained;
  logic [SLOTS-1:0][PORT_BITS-1:0]       slot_port;
  logic [SLOTS-1:0][1:0]                 slot_tid;
  logic [SLOTS-1:0][2:0]                 slot_cause;
  logic [SLOTS-1:0][BEAT_BITS-1:0]       slot_last_beat;
  logic [SLOTS-1:0][4:0]                 slot_tail;
  logic [SLOTS-1:0][PAGE_BITS-1:0]       slot_first_page;

  // Drain ports
  logic [NUM_DECODERS-1:0]                 port_active;
  logic [NUM_DECODERS-1:0]                 port_has_page;
  logic [NUM_DECODERS-1:0]                 port_first;
  logic [NUM_DECODERS-1:0][SLOT_BITS-1:0]  port_slot;
  logic [NUM_DECODERS-1:0][PAGE_BITS-1:0]  port_page;
  logic [NUM_DECODERS-1:0][PAIR_BITS-1:0]  port_pair;
  logic [NUM_DECODERS-1:0][COUNT_BITS-1:0] port_written;
  logic [NUM_DECODERS-1:0][BANK_PAIRS-1:0] port_bank_select;
  logic [PORT_BITS-1:0]                    rotate;

  // Pages
  logic [PAGES-1:0]                      free_map;
  logic [PAGES-1:0][PAGE_BITS-1:0]       page_link;
  logic                                  spare_valid;
  logic [PAGE_BITS-1:0]                  spare_page;
  logic [PAGE_BITS:0]                    free_count;

  // Release
  logic [SEQ_BITS-1:0]                   head_seq;
  logic [BEAT_BITS-1:0]                  release_beat;
  logic [PAGE_BITS-1:0]                  release_page;
  logic                                  release_go;
  logic [2:0]                            credits_used;

  // Release pipeline, macro access and read data
  logic                                  access_valid;
  logic [1:0]                            access_pair;
  logic                                  access_last;
  logic [5:0]                            access_count;
  logic [1:0]                            access_tid;
  logic [2:0]                            access_cause;
  logic                                  read_valid;
  logic [1:0]                            read_pair;
  logic                                  read_last;
  logic [5:0]                            read_count;
  logic [1:0]                            read_tid;
  logic [2:0]                            read_cause;

  // Bank pair inputs, straight to the macro pins
  logic [BANK_PAIRS-1:0]                 bank_ce;
  logic [BANK_PAIRS-1:0]                 bank_we;
  logic [BANK_PAIRS-1:0][WORD_BITS-1:0]  bank_addr;
  logic [BANK_PAIRS-1:0][255:0]          bank_wdata;
  logic [BANK_PAIRS-1:0][255:0]          bank_rdata;

  // Output queue behind the output register
  logic [QUEUE_DEPTH-1:0][255:0]         queue_data;
  logic [QUEUE_DEPTH-1:0][5:0]           queue_count;
  logic [QUEUE_DEPTH-1:0]                queue_last;
  logic [QUEUE_DEPTH-1:0][1:0]           queue_tid;
  logic [QUEUE_DEPTH-1:0][2:0]           queue_cause;
  logic [1:0]                            queue_read;
  logic [1:0]                            queue_write;
  logic [1:0]                            queue_fill;

  // --------------------------------------------------------------------------
  // Release issue
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0]                  head_slot;
  logic                                  issue;
  logic                                  issue_data;
  logic                                  issue_last;
  logic [PAGE_BITS-1:0]                  issue_page;
  logic [5:0]                            issue_count;
  logic                                  link_free;
  logic                                  last_free;
  logic [SEQ_BITS-1:0]                   head_seq_next;
  logic [BEAT_BITS-1:0]                  release_beat_next;
  logic [PAGE_BITS-1:0]                  release_page_next;

  always_comb begin
    head_slot   = head_seq[SLOT_BITS-1:0];
    issue       = release_go && (credits_used != 3'(OUT_ENTRIES));
    issue_data  = issue && !slot_empty[head_slot];
    issue_last  = slot_empty[head_slot] || (release_beat == slot_last_beat[head_slot]);

    // Page of the beat, following the chunk's links
    if (release_beat == '0) begin
      issue_page = slot_first_page[head_slot];
    end else if (release_beat[PAIR_BITS-1:0] == '0) begin
      issue_page = page_link[release_page];
    end else begin
      issue_page = release_page;
    end

    // Bytes in the beat
    if (slot_empty[head_slot]) begin
      issue_count = 6'd0;
    end else if (issue_last && (slot_tail[head_slot] != '0)) begin
      issue_count = {1'b0, slot_tail[head_slot]};
    end else begin
      issue_count = 6'd32;
    end

    // A page is freed only once the release has followed its link, since a
    // page given out again gets its link rewritten when its new owner fills it
    link_free = issue_data && (release_beat != '0) && (release_beat[PAIR_BITS-1:0] == '0);
    last_free = issue_data && issue_last;

    head_seq_next     = head_seq;
    release_beat_next = release_beat;
    release_page_next = release_page;
    if (issue) begin
      release_page_next = issue_page;
      if (issue_last) begin
        head_seq_next     = head_seq + 1'b1;
        release_beat_next = '0;
      end else begin
        release_beat_next = release_beat + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results and drain ports
  // --------------------------------------------------------------------------

  logic [NUM_DECODERS-1:0]                 result_fire;
  logic [NUM_DECODERS-1:0]                 result_empty;
  logic [NUM_DECODERS-1:0]                 drain_fire;
  logic                                    error_fire;
  logic [NUM_DECODERS-1:0]                 port_active_next;
  logic [NUM_DECODERS-1:0]                 port_has_page_next;
  logic [NUM_DECODERS-1:0]                 port_first_next;
  logic [NUM_DECODERS-1:0][SLOT_BITS-1:0]  port_slot_next;
  logic [NUM_DECODERS-1:0][PAGE_BITS-1:0]  port_page_next;
  logic [NUM_DECODERS-1:0][PAIR_BITS-1:0]  port_pair_next;
  logic [NUM_DECODERS-1:0][COUNT_BITS-1:0] port_written_next;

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
  logic [SLOTS-1:0][PORT_BITS-1:0]         slot_port_next;
  logic [SLOTS-1:0][1:0]                   slot_tid_next;
  logic [SLOTS-1:0][2:0]                   slot_cause_next;
  logic [SLOTS-1:0][BEAT_BITS-1:0]         slot_last_beat_next;
  logic [SLOTS-1:0][4:0]                   slot_tail_next;
  logic [SLOTS-1:0][PAGE_BITS-1:0]         slot_first_page_next;
  logic [PAGES-1:0][PAGE_BITS-1:0]         page_link_next;
  logic [LENGTH_BITS-1:0]                  length_less_one;

  always_comb begin
    error_fire = ferr_valid && ferr_ready;

    // Transfers on each port
    for (int d = 0; d < NUM_DECODERS; d++) begin
      result_fire[d]  = res_valid[d] && res_ready[d];
      result_empty[d] = !res_has_data[d] || (res_length[d] == '0);
      drain_fire[d]   = drain_valid[d] && drain_ready[d];

      port_active_next[d]   = port_active[d];
      port_has_page_next[d] = port_has_page[d];
      port_first_next[d]    = port_first[d];
      port_slot_next[d]     = port_slot[d];
      port_page_next[d]     = port_page[d];
      port_pair_next[d]     = port_pair[d];
      port_written_next[d]  = port_written[d];

      if (drain_fire[d]) begin
        port_pair_next[d]    = port_pair[d] + 1'b1;
        port_written_next[d] = port_written[d] + 1'b1;
        if (port_pair[d] == '1) begin
          port_has_page_next[d] = 1'b0;
        end
        if (drain_last[d]) begin
          port_active_next[d]   = 1'b0;
          port_has_page_next[d] = 1'b0;
        end
      end

      if (result_fire[d] && !result_empty[d]) begin
        port_active_next[d]   = 1'b1;
        port_has_page_next[d] = 1'b0;
        port_first_next[d]    = 1'b1;
        port_slot_next[d]     = res_seq[d][SLOT_BITS-1:0];
        port_pair_next[d]     = '0;
        port_written_next[d]  = '0;
      end
    end

    // Lowest free page, taken into the spare register
    first_free = '0;
    for (int p = PAGES - 1; p >= 0; p--) begin
      if (free_map[p]) begin
        first_free = PAGE_BITS'(p);
      end
    end

    // The head chunk takes the spare page first; later chunks leave four.
    // A chunk that becomes the head in this cycle is served as the head from
    // the next cycle on, which keeps the head update off this path.
    for (int d = 0; d < NUM_DECODERS; d++) begin
      need_page[d] = port_active_next[d] && !port_has_page_next[d];
      head_need[d] = need_page[d] && (port_slot_next[d] == head_slot);
    end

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

    // Slot table updates
    slot_valid_next      = slot_valid;
    slot_empty_next      = slot_empty;
    slot_drained_next    = slot_drained;
    slot_port_next       = slot_port;
    slot_tid_next        = slot_tid;
    slot_cause_next      = slot_cause;
    slot_last_beat_next  = slot_last_beat;
    slot_tail_next       = slot_tail;
    slot_first_page_next = slot_first_page;
    page_link_next       = page_link;
    length_less_one      = '0;

    if (issue && issue_last) begin
      slot_valid_next[head_slot] = 1'b0;
    end

    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (result_fire[d]) begin
        length_less_one = res_length[d] - 1'b1;
        slot_valid_next[res_seq[d][SLOT_BITS-1:0]]     = 1'b1;
        slot_empty_next[res_seq[d][SLOT_BITS-1:0]]     = result_empty[d];
        slot_drained_next[res_seq[d][SLOT_BITS-1:0]]   = 1'b0;
        slot_port_next[res_seq[d][SLOT_BITS-1:0]]      = PORT_BITS'(d);
        slot_tid_next[res_seq[d][SLOT_BITS-1:0]]       = res_tid[d];
        slot_cause_next[res_seq[d][SLOT_BITS-1:0]]     = res_cause[d];
        slot_last_beat_next[res_seq[d][SLOT_BITS-1:0]] = length_less_one[5 +: BEAT_BITS];
        slot_tail_next[res_seq[d][SLOT_BITS-1:0]]      = res_length[d][4:0];
      end
      if (drain_fire[d] && drain_last[d]) begin
        slot_drained_next[port_slot[d]] = 1'b1;
      end
    end

    if (error_fire) begin
      slot_valid_next[ferr_seq[SLOT_BITS-1:0]]   = 1'b1;
      slot_empty_next[ferr_seq[SLOT_BITS-1:0]]   = 1'b1;
      slot_drained_next[ferr_seq[SLOT_BITS-1:0]] = 1'b0;
      slot_tid_next[ferr_seq[SLOT_BITS-1:0]]     = ferr_tid;
      slot_cause_next[ferr_seq[SLOT_BITS-1:0]]   = ferr_cause;
    end

    // Granted page, linked behind the port's current page
    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (grant[d]) begin
        if (port_first_next[d]) begin
          slot_first_page_next[port_slot_next[d]] = spare_page;
        end else begin
          page_link_next[port_page[d]] = spare_page;
        end
        port_has_page_next[d] = 1'b1;
        port_page_next[d]     = spare_page;
        port_first_next[d]    = 1'b0;
      end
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
    if (!spare_valid_next && (free_map != '0)) begin
      spare_valid_next          = 1'b1;
      spare_page_next           = first_free;
      free_map_next[first_free] = 1'b0;
    end else if (!spare_valid_next && last_free) begin
      spare_valid_next          = 1'b1;
      spare_page_next           = issue_page;
      free_map_next[issue_page] = 1'b0;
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
  // a stalled output does not block the drains. The grants are formed for
  // both outcomes and m_axis_tready only selects between them.
  logic [SLOT_BITS-1:0]                    after_slot;
  logic [COUNT_BITS-1:0]                   head_written;
  logic [COUNT_BITS-1:0]                   after_written;
  logic                                    stay_readable;
  logic                                    step_readable;
  logic                                    after_readable;
  logic                                    go_readable;
  logic                                    go_empty;
  logic                                    room_held;
  logic                                    room_next;
  logic                                    release_go_next;
  logic                                    go_bank;
  logic [1:0]                              go_pair;
  logic [1:0][NUM_DECODERS-1:0]            eligible;
  logic [1:0][NUM_DECODERS-1:0]            grant_case;
  logic [NUM_DECODERS-1:0][1:0]            port_bank_pair;
  logic [NUM_DECODERS-1:0]                 drain_ready_next;
  logic [NUM_DECODERS-1:0][BANK_PAIRS-1:0] port_bank_select_next;
  logic [NUM_DECODERS-1:0]                 res_ready_next;
  logic [PORT_BITS-1:0]                    rotate_next;

  always_comb begin
    // Readable next beat for each outcome of this cycle's issue
    after_slot    = head_slot + 1'b1;
    head_written  = '0;
    after_written = '0;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (slot_port[head_slot] == PORT_BITS'(d)) begin
        head_written = port_written[d];
      end
      if (slot_port[after_slot] == PORT_BITS'(d)) begin
        after_written = port_written[d];
      end
    end
    stay_readable  = slot_valid[head_slot]
                  && (slot_empty[head_slot] || slot_drained[head_slot] || ({1'b0, release_beat} < head_written));
    step_readable  = slot_valid[head_slot]
                  && (slot_drained[head_slot] || ({1'b0, release_beat} + 1'b1 < head_written));
    after_readable = slot_valid[after_slot]
                  && (slot_empty[after_slot] || slot_drained[after_slot] || (after_written != '0));

    if (!issue) begin
      go_readable = stay_readable;
      go_empty    = slot_empty[head_slot];
    end else if (!issue_last) begin
      go_readable = step_readable;
      go_empty    = 1'b0;
    end else begin
      go_readable = after_readable;
      go_empty    = slot_empty[after_slot];
    end

    room_held       = (credits_used + 3'(issue)) != 3'(OUT_ENTRIES);
    room_next       = room_held || (m_axis_tvalid && m_axis_tready);
    release_go_next = go_readable && (go_empty || room_next);
    go_bank         = go_readable && !go_empty && room_next;
    go_pair         = release_beat_next[1:0];

    // Bank pairs: release first, then the ports in rotating order
    for (int d = 0; d < NUM_DECODERS; d++) begin
      port_bank_pair[d] = port_pair_next[d][1:0];
    end

    for (int c = 0; c < 2; c++) begin
      for (int d = 0; d < NUM_DECODERS; d++) begin
        eligible[c][d] = port_active_next[d]
                      && port_has_page_next[d]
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

    for (int d = 0; d < NUM_DECODERS; d++) begin
      drain_ready_next[d] = go_bank ? grant_case[1][d] : grant_case[0][d];
      for (int k = 0; k < BANK_PAIRS; k++) begin
        port_bank_select_next[d][k] = drain_ready_next[d] && (port_bank_pair[d] == 2'(k));
      end
      res_ready_next[d] = !port_active_next[d];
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

  logic [BANK_PAIRS-1:0]                 bank_ce_next;
  logic [BANK_PAIRS-1:0]                 bank_we_next;
  logic [BANK_PAIRS-1:0][WORD_BITS-1:0]  bank_addr_next;
  logic [BANK_PAIRS-1:0][255:0]          bank_wdata_next;

  always_comb begin
    for (int k = 0; k < BANK_PAIRS; k++) begin
      bank_ce_next[k]    = 1'b0;
      bank_we_next[k]    = 1'b0;
      bank_addr_next[k]  = bank_addr[k];
      bank_wdata_next[k] = '0;
      for (int d = 0; d < NUM_DECODERS; d++) begin
        bank_wdata_next[k] = bank_wdata_next[k] | (drain_data[d] & {256{port_bank_select[d][k]}});
        if (port_bank_select[d][k]) begin
          bank_ce_next[k]   = drain_valid[d];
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

  logic [255:0]                          land_data;
  logic                                  out_free;
  logic                                  depart;
  logic                                  queue_push;
  logic                                  queue_pop;
  logic [255:0]                          out_data_next;
  logic [5:0]                            out_count_next;
  logic                                  out_last_next;
  logic [1:0]                            out_tid_next;
  logic [2:0]                            out_cause_next;
  logic                                  out_load;
  logic [31:0]                           out_keep_next;

  always_comb begin
    land_data = bank_rdata[read_pair];
    out_free  = !m_axis_tvalid || m_axis_tready;
    depart    = m_axis_tvalid && m_axis_tready;
    queue_pop = out_free && (queue_fill != '0);
    out_load  = out_free && ((queue_fill != '0) || read_valid);

    if (queue_fill != '0) begin
      out_data_next  = queue_data[queue_read];
      out_count_next = queue_count[queue_read];
      out_last_next  = queue_last[queue_read];
      out_tid_next   = queue_tid[queue_read];
      out_cause_next = queue_cause[queue_read];
    end else begin
      out_data_next  = land_data;
      out_count_next = read_count;
      out_last_next  = read_last;
      out_tid_next   = read_tid;
      out_cause_next = read_cause;
    end

    for (int i = 0; i < 32; i++) begin
      out_keep_next[i] = (6'(i) < out_count_next);
    end

    queue_push = read_valid && !(out_free && (queue_fill == '0));
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid       <= '0;
      slot_empty       <= '0;
      slot_drained     <= '0;
      slot_port        <= '0;
      port_active      <= '0;
      port_has_page    <= '0;
      port_first       <= '0;
      port_slot        <= '0;
      port_pair        <= '0;
      port_written     <= '0;
      port_bank_select <= '0;
      rotate           <= '0;
      free_map         <= '1;
      spare_valid      <= 1'b0;
      free_count       <= (PAGE_BITS+1)'(PAGES);
      head_seq         <= '0;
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
      res_ready        <= '0;
      drain_ready      <= '0;
      ferr_ready       <= 1'b0;
      seq_release      <= 1'b0;
      m_axis_tvalid    <= 1'b0;
      m_axis_tkeep     <= '0;
      m_axis_tlast     <= 1'b0;
      m_axis_tid       <= '0;
      m_axis_tuser     <= '0;
    end else begin
      slot_valid       <= slot_valid_next;
      slot_empty       <= slot_empty_next;
      slot_drained     <= slot_drained_next;
      slot_port        <= slot_port_next;
      port_active      <= port_active_next;
      port_has_page    <= port_has_page_next;
      port_first       <= port_first_next;
      port_slot        <= port_slot_next;
      port_pair        <= port_pair_next;
      port_written     <= port_written_next;
      port_bank_select <= port_bank_select_next;
      rotate           <= rotate_next;
      free_map         <= free_map_next;
      spare_valid      <= spare_valid_next;
      free_count       <= free_count_next;
      head_seq         <= head_seq_next;
      release_beat     <= release_beat_next;
      release_go       <= release_go_next;
      credits_used     <= credits_used + 3'(issue) - 3'(depart);
      access_valid     <= issue;
      read_valid       <= access_valid;
      bank_ce          <= bank_ce_next;
      bank_we          <= bank_we_next;
      res_ready        <= res_ready_next;
      drain_ready      <= drain_ready_next;
      ferr_ready       <= 1'b1;
      seq_release      <= depart && m_axis_tlast;

      // Queue pointers
      if (queue_push) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 1'b1;
      end
      queue_fill <= queue_fill + 2'(queue_push) - 2'(queue_pop);

      // Output register
      if (out_free) begin
        m_axis_tvalid <= out_load;
      end
      if (out_load) begin
        m_axis_tkeep <= out_keep_next;
        m_axis_tlast <= out_last_next;
        m_axis_tid   <= out_tid_next;
        m_axis_tuser <= {out_cause_next, out_cause_next != CAUSE_NONE};
      end
    end
  end

  // Data state, no reset
  always_ff @(posedge clk) begin
    slot_tid        <= slot_tid_next;
    slot_cause      <= slot_cause_next;
    slot_last_beat  <= slot_last_beat_next;
    slot_tail       <= slot_tail_next;
    slot_first_page <= slot_first_page_next;
    page_link       <= page_link_next;
    port_page       <= port_page_next;
    spare_page      <= spare_page_next;
    release_page    <= release_page_next;
    bank_addr       <= bank_addr_next;
    bank_wdata      <= bank_wdata_next;

    // Release pipeline
    access_pair  <= release_beat[1:0];
    access_last  <= issue_last;
    access_count <= issue_count;
    access_tid   <= slot_tid[head_slot];
    access_cause <= slot_cause[head_slot];
    read_pair    <= access_pair;
    read_last    <= access_last;
    read_count   <= access_count;
    read_tid     <= access_tid;
    read_cause   <= access_cause;

    if (queue_push) begin
      queue_data[queue_write]  <= land_data;
      queue_count[queue_write] <= read_count;
      queue_last[queue_write]  <= read_last;
      queue_tid[queue_write]   <= read_tid;
      queue_cause[queue_write] <= read_cause;
    end

    if (out_load) begin
      m_axis_tdata <= out_data_next;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int d = 0; d < NUM_DECODERS; d++) begin
        if (result_fire[d]) begin
          assert (!slot_valid[res_seq[d][SLOT_BITS-1:0]])
            else $error("reorder buffer: result for a slot in use");
        end
        if (drain_fire[d]) begin
          assert (drain_last[d] == (port_written[d] == {1'b0, slot_last_beat[port_slot[d]]}))
            else $error("reorder buffer: drain_last does not match the result length");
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
      assert (!(release_go && !slot_empty[head_slot] && !issue))
        else $error("reorder buffer: bank pair reserved without a credit");
      assert ((head_need & (head_need - 1'b1)) == '0)
        else $error("reorder buffer: two ports hold the head chunk");
      assert (!(queue_push && !queue_pop && (queue_fill == 2'(QUEUE_DEPTH))))
        else $error("reorder buffer: output queue overflow");
    end
  end

endmodule
