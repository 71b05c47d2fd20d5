// ----------------------------------------------------------------------------
// dcmp_copy_engine.sv  Window writes, copy reads and drain
// ----------------------------------------------------------------------------

module dcmp_copy_engine
  import dcmp_pkg::*;
#(
  parameter int CMD_DEPTH = 10
) (
  input  logic                   clk,
  input  logic                   crc_clk,
  input  logic                   rst,
  input  logic                   crc_rst,
  output logic                   active,
  output logic                   crc_active,

  input  logic                   cmd_valid,
  input  command_t               cmd,
  output logic                   credit_return,

  output logic                   res_valid,
  output logic [SEQ_BITS-1:0]    res_seq,
  output logic [1:0]             res_tid,
  output logic [LENGTH_BITS-1:0] res_length,
  output logic [2:0]             res_cause,
  output logic                   res_has_data,
  input  logic                   res_credit,

  output logic                   drain_valid,
  output logic [255:0]           drain_data,
  output logic                   drain_last,
  input  logic                   drain_credit
);

  localparam int PTR_BITS         = (CMD_DEPTH > 1) ? $clog2(CMD_DEPTH) : 1;
  // The window serves offsets above HISTORY_REACH. The pair read for the
  // smallest of them can end exactly N + 16 bytes behind its command's
  // half-row, so N has no margin left within this history.
  localparam int HISTORY_REACH    = 112;
  localparam int BANKS            = 8;
  localparam int UNREADABLE_BYTES = 64;
  localparam int RESULT_BITS      = $clog2(RESULT_CREDITS + 1);
  localparam int DRAIN_BITS       = $clog2(DRAIN_CREDITS + 1);

  // One pipeline slot: a whole command, or one segment of a split command
  typedef struct packed {
    logic [1:0]               kind;
    logic [HALF_ROW_BITS-1:0] half_row;
    logic [15:0]              mask1;
    logic [15:0]              mask2;
    logic                     copy1;
    logic                     copy2;
    logic                     window1;
    logic                     window2;
    logic [6:0]               base1;
    logic [6:0]               base2;
    logic [2:0]               upper1;
    logic [2:0]               upper2;
    logic                     lane1;
    logic                     lane2;
    logic                     last_op;
    logic [4:0]               end_lane;
    logic [2:0]               cause;
    logic [127:0]             data;
  } slot_t;

  typedef enum logic [1:0] {
    FINISH_IDLE,
    FINISH_CRC,
    FINISH_RESULT,
    FINISH_DRAIN
  } finish_state_t;

  // ===========================================================================
  // Command FIFO
  // ===========================================================================

  // Commands are stored as they arrive, so that the crossing register feeds
  // the entries through no more than the write enable
  command_t                fifo_entry [CMD_DEPTH];
  logic [CMD_DEPTH-1:0]    fifo_full;
  logic [PTR_BITS-1:0]     fifo_write_ptr;
  logic [PTR_BITS-1:0]     fifo_read_ptr;
  logic                    fifo_pop;
  command_t                fifo_head;

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(CMD_DEPTH - 1)) ? '0 : ptr + PTR_BITS'(1);
  endfunction

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CMD_DEPTH; entry++) begin
      if (cmd_valid && (fifo_write_ptr == PTR_BITS'(entry))) begin
        fifo_entry[entry] <= cmd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_full      <= '0;
      credit_return  <= 1'b0;
    end else begin
      if (cmd_valid) begin
        fifo_write_ptr <= next_ptr(fifo_write_ptr);
      end
      if (fifo_pop) begin
        fifo_read_ptr <= next_ptr(fifo_read_ptr);
      end
      for (int entry = 0; entry < CMD_DEPTH; entry++) begin
        if (cmd_valid && (fifo_write_ptr == PTR_BITS'(entry))) begin
          fifo_full[entry] <= 1'b1;
        end else if (fifo_pop && (fifo_read_ptr == PTR_BITS'(entry))) begin
          fifo_full[entry] <= 1'b0;
        end
      end
      credit_return <= fifo_pop;
    end
  end

  always_comb begin
    fifo_head = fifo_entry[0];
    for (int entry = 1; entry < CMD_DEPTH; entry++) begin
      if (fifo_read_ptr == PTR_BITS'(entry)) begin
        fifo_head = fifo_entry[entry];
      end
    end
  end

  // ===========================================================================
  // Stage F: source positions
  // ===========================================================================

  logic                    f_valid;
  logic                    f_load;
  logic                    q_push;
  command_t                f_cmd;
  logic [15:0]             f_base1;
  logic [15:0]             f_base2;
  logic [10:0]             f_low_row1;
  logic [10:0]             f_low_row2;
  logic                    f_high_odd1;
  logic                    f_high_odd2;
  logic                    f_window1;
  logic                    f_window2;

  logic [15:0]             head_base1;
  logic [15:0]             head_base2;
  logic [15:0]             head_low1;
  logic [15:0]             head_low2;
  logic [15:0]             head_high1;
  logic [15:0]             head_high2;
  logic [4:0]              head_last_lane1;
  logic [4:0]              head_last_lane2;

  // First and last source byte of each segment, each one subtract from the
  // output position. Lane 16 only occurs for an empty second segment.
  assign head_last_lane1 = fifo_head.split_lane - 5'd1;
  assign head_last_lane2 = fifo_head.end_lane - 5'd1;
  assign head_base1      = {fifo_head.half_row, 4'b0000} - fifo_head.offset1;
  assign head_base2      = {fifo_head.half_row, 4'b0000} - fifo_head.offset2;
  assign head_low1       = {fifo_head.half_row, fifo_head.first_lane} - fifo_head.offset1;
  assign head_low2       = {fifo_head.half_row, fifo_head.split_lane[3:0]} - fifo_head.offset2;
  assign head_high1      = {fifo_head.half_row, head_last_lane1[3:0]} - fifo_head.offset1;
  assign head_high2      = {fifo_head.half_row, head_last_lane2[3:0]} - fifo_head.offset2;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else if (f_load) begin
      f_valid <= 1'b1;
    end else if (q_push) begin
      f_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (f_load) begin
      f_cmd       <= fifo_head;
      f_base1     <= head_base1;
      f_base2     <= head_base2;
      f_low_row1  <= head_low1[15:5];
      f_low_row2  <= head_low2[15:5];
      f_high_odd1 <= head_high1[5];
      f_high_odd2 <= head_high2[5];
      f_window1   <= (fifo_head.kind == KIND_DATA) && fifo_head.copy1 &&
                     (fifo_head.split_lane > {1'b0, fifo_head.first_lane}) &&
                     (fifo_head.offset1 > OFFSET_BITS'(HISTORY_REACH));
      f_window2   <= (fifo_head.kind == KIND_DATA) && fifo_head.copy2 &&
                     (fifo_head.end_lane > fifo_head.split_lane) &&
                     (fifo_head.offset2 > OFFSET_BITS'(HISTORY_REACH));
    end
  end

  // ===========================================================================
  // Stage A: two-entry queue in front of the issue
  // ===========================================================================

  // The queue accepts by its registered count alone, so the issue decision
  // only moves the queue pointers and never loads the stages before it
  typedef struct packed {
    command_t                 cmd;
    logic [15:0]              base1;
    logic [15:0]              base2;
    logic                     window1;
    logic                     window2;
    logic [15:0]              mask1;
    logic [15:0]              mask2;
    logic [BANKS-1:0]         banks1;
    logic [BANKS-1:0]         banks2;
    logic [10:0]              row_next1;
    logic [10:0]              row_next2;
    logic [10:0]              low_row1;
    logic [10:0]              low_row2;
    logic [10:0]              low_prev1;
    logic [10:0]              low_prev2;
    logic                     one_row1;
    logic                     one_row2;
    logic                     shared;
  } queue_t;

  queue_t                  q_entry [2];
  queue_t                  q_in;
  queue_t                  a_entry;
  logic [1:0]              q_count;
  logic                    q_write_ptr;
  logic                    q_read_ptr;

  logic                    a_valid;
  command_t                a_cmd;
  logic [15:0]             a_base1;
  logic [15:0]             a_base2;
  logic                    a_window1;
  logic                    a_window2;
  logic [15:0]             a_mask1;
  logic [15:0]             a_mask2;
  logic [BANKS-1:0]        a_banks1;
  logic [BANKS-1:0]        a_banks2;
  logic [10:0]             a_row_next1;
  logic [10:0]             a_row_next2;
  logic [10:0]             a_low_row1;
  logic [10:0]             a_low_row2;
  logic [10:0]             a_low_prev1;
  logic [10:0]             a_low_prev2;
  logic                    a_one_row1;
  logic                    a_one_row2;
  logic                    a_shared;
  logic                    a_take;

  function automatic logic [BANKS-1:0] pair_banks(input logic [2:0] bank);
    logic [BANKS-1:0] banks;
    for (int index = 0; index < BANKS; index++) begin
      banks[index] = (3'(index) == bank) || (3'(index) == bank + 3'd1);
    end
    return banks;
  endfunction

  assign q_push   = f_valid && (q_count != 2'd2);
  assign f_load   = (fifo_full != '0) && (!f_valid || q_push);
  assign fifo_pop = f_load;

  // Row facts of the entry
  always_comb begin
    q_in           = '0;
    q_in.cmd       = f_cmd;
    q_in.base1     = f_base1;
    q_in.base2     = f_base2;
    q_in.window1   = f_window1;
    q_in.window2   = f_window2;
    for (int lane = 0; lane < 16; lane++) begin
      q_in.mask1[lane] = (5'(lane) >= {1'b0, f_cmd.first_lane}) && (5'(lane) < f_cmd.split_lane);
      q_in.mask2[lane] = (5'(lane) >= f_cmd.split_lane) && (5'(lane) < f_cmd.end_lane);
    end
    q_in.banks1    = pair_banks(f_base1[7:5]);
    q_in.banks2    = pair_banks(f_base2[7:5]);
    q_in.row_next1 = f_base1[15:5] + 11'd1;
    q_in.row_next2 = f_base2[15:5] + 11'd1;
    q_in.low_row1  = f_low_row1;
    q_in.low_row2  = f_low_row2;
    q_in.low_prev1 = f_low_row1 - 11'd1;
    q_in.low_prev2 = f_low_row2 - 11'd1;
    q_in.one_row1  = (f_low_row1[0] == f_high_odd1);
    q_in.one_row2  = (f_low_row2[0] == f_high_odd2);
    q_in.shared    = (f_low_row2 == f_base1[15:5]) ||
                     ((f_low_row2[0] == f_high_odd2) && ((f_low_row2 - 11'd1) == f_base1[15:5]));
  end

  always_ff @(posedge clk) begin
    if (q_push) begin
      q_entry[q_write_ptr] <= q_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_count     <= 2'd0;
      q_write_ptr <= 1'b0;
      q_read_ptr  <= 1'b0;
    end else begin
      if (q_push) begin
        q_write_ptr <= !q_write_ptr;
      end
      if (a_take) begin
        q_read_ptr <= !q_read_ptr;
      end
      q_count <= q_count + 2'(q_push) - 2'(a_take);
    end
  end

  assign a_entry     = q_read_ptr ? q_entry[1] : q_entry[0];
  assign a_valid     = (q_count != 2'd0);
  assign a_cmd       = a_entry.cmd;
  assign a_base1     = a_entry.base1;
  assign a_base2     = a_entry.base2;
  assign a_window1   = a_entry.window1;
  assign a_window2   = a_entry.window2;
  assign a_mask1     = a_entry.mask1;
  assign a_mask2     = a_entry.mask2;
  assign a_banks1    = a_entry.banks1;
  assign a_banks2    = a_entry.banks2;
  assign a_row_next1 = a_entry.row_next1;
  assign a_row_next2 = a_entry.row_next2;
  assign a_low_row1  = a_entry.low_row1;
  assign a_low_row2  = a_entry.low_row2;
  assign a_low_prev1 = a_entry.low_prev1;
  assign a_low_prev2 = a_entry.low_prev2;
  assign a_one_row1  = a_entry.one_row1;
  assign a_one_row2  = a_entry.one_row2;
  assign a_shared    = a_entry.shared;

  // ===========================================================================
  // Stage B: issue, window read and stalls
  // ===========================================================================

  start_t                  a_start;
  end_t                    a_end;
  logic                    a_is_data;
  logic                    a_is_start;
  logic                    a_is_end;

  logic                    b_phase;
  logic [1:0]              kept_valid;
  logic [10:0]             kept_row [2];
  logic                    kept_newest;

  logic [10:0]             row1;
  logic [10:0]             row2;
  logic [1:0]              kept_hit1;
  logic [1:0]              kept_hit2;
  logic                    hit1;
  logic                    hit2;
  logic                    need1;
  logic                    need2;
  logic                    fresh_lane;
  logic                    op_first;
  logic [10:0]             op_row;
  logic [10:0]             op_row_next;
  logic [BANKS-1:0]        op_banks;
  logic                    split;
  logic                    fresh;
  logic                    fresh_candidate;
  logic [2:0]              bank_low;
  logic [BANKS-1:0]        write_banks;
  logic                    write_conflict;
  logic                    protect_stall;
  logic                    start_stall;
  logic                    end_stall;
  logic                    b_fire;
  logic                    end_in_flight;

  logic                    p_valid;
  slot_t                   p_op;
  logic                    p_fresh;
  logic                    p_lane;
  logic [1:0]              p_even_bank;
  logic [1:0]              p_odd_bank;
  logic                    m_valid;
  slot_t                   m_op;
  logic                    m_fresh;
  logic                    m_lane;
  logic [1:0]              m_even_bank;
  logic [1:0]              m_odd_bank;
  logic                    e_valid;
  slot_t                   e_op;
  slot_t                   b_op;

  finish_state_t           finish_state;
  logic [11:0]             drain_accept_row;

  logic                    e_write;

  logic [SEQ_BITS-1:0]     chunk_seq;
  logic [1:0]              chunk_tid;
  logic                    chunk_crc_enable;
  logic                    chunk_drop_errors;
  logic [31:0]             chunk_stored_crc;
  logic [LENGTH_BITS-1:0]  chunk_out_length;

  assign a_start    = start_t'(a_cmd);
  assign a_end      = end_t'(a_cmd);
  assign a_is_data  = (a_cmd.kind == KIND_DATA);
  assign a_is_start = (a_cmd.kind == KIND_START);
  assign a_is_end   = (a_cmd.kind == KIND_END);

  // Kept row pairs that hold every source byte of a segment
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      kept_hit1[lane] = kept_valid[lane] &&
                        ((a_low_row1 == kept_row[lane]) || (a_one_row1 && (a_low_prev1 == kept_row[lane])));
      kept_hit2[lane] = kept_valid[lane] &&
                        ((a_low_row2 == kept_row[lane]) || (a_one_row2 && (a_low_prev2 == kept_row[lane])));
    end
  end

  // Row pair of this slot
  assign row1        = a_base1[15:5];
  assign row2        = a_base2[15:5];
  assign hit1        = kept_hit1 != 2'b00;
  assign hit2        = kept_hit2 != 2'b00;
  assign need1       = !b_phase && a_window1 && !hit1;
  assign need2       = a_window2 && !hit2;
  assign op_first    = need1;
  assign op_row      = op_first ? row1 : row2;
  assign op_row_next = op_first ? a_row_next1 : a_row_next2;
  assign op_banks    = op_first ? a_banks1 : a_banks2;
  assign split       = need1 && need2 && !a_shared;
  assign fresh       = need1 || need2;
  assign bank_low    = op_row[2:0];

  // A fresh pair goes to the lane pair that the other segment does not use
  always_comb begin
    if (!b_phase && a_window1 && hit1) begin
      fresh_lane = !kept_hit1[1];
    end else if (a_window2 && hit2) begin
      fresh_lane = !kept_hit2[1];
    end else begin
      fresh_lane = !kept_newest;
    end
  end

  // Stalls
  assign end_in_flight  = (p_valid && (p_op.kind == KIND_END)) ||
                          (m_valid && (m_op.kind == KIND_END)) ||
                          (e_valid && (e_op.kind == KIND_END));
  assign write_conflict = fresh && ((op_banks & write_banks) != '0);
  assign protect_stall  = a_is_data && (finish_state == FINISH_DRAIN) &&
                          ({1'b0, a_cmd.half_row[11:1]} >= drain_accept_row);
  assign start_stall    = a_is_start && (end_in_flight || (finish_state == FINISH_CRC) ||
                                         (finish_state == FINISH_RESULT));
  assign end_stall      = a_is_end && (finish_state != FINISH_IDLE);

  assign b_fire = a_valid && !write_conflict && !protect_stall && !start_stall && !end_stall;
  assign a_take = b_fire && !split;

  always_comb begin
    b_op          = '0;
    b_op.kind     = a_cmd.kind;
    b_op.half_row = a_cmd.half_row;
    b_op.mask1    = b_phase ? 16'd0 : a_mask1;
    b_op.mask2    = split ? 16'd0 : a_mask2;
    b_op.copy1    = a_cmd.copy1;
    b_op.copy2    = a_cmd.copy2;
    b_op.window1  = a_window1;
    b_op.window2  = a_window2;
    b_op.base1    = a_base1[6:0];
    b_op.base2    = a_base2[6:0];
    b_op.upper1   = a_base1[6:4] + 3'd1;
    b_op.upper2   = a_base2[6:4] + 3'd1;
    b_op.lane1    = hit1 ? kept_hit1[1] : fresh_lane;
    b_op.lane2    = hit2 ? kept_hit2[1] : fresh_lane;
    b_op.last_op  = !split;
    b_op.end_lane = a_cmd.end_lane;
    b_op.cause    = a_end.cause;
    b_op.data     = a_cmd.data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_phase     <= 1'b0;
      kept_valid  <= 2'b00;
      kept_newest <= 1'b0;
    end else if (b_fire) begin
      b_phase <= split;
      if (a_is_start) begin
        kept_valid <= 2'b00;
      end else if (fresh) begin
        kept_valid[fresh_lane] <= 1'b1;
        kept_newest            <= fresh_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_fire && fresh) begin
      kept_row[fresh_lane] <= op_row;
    end
  end

  // Chunk parameters
  always_ff @(posedge clk) begin
    if (b_fire && a_is_start) begin
      chunk_seq         <= a_start.seq;
      chunk_tid         <= a_start.tid;
      chunk_crc_enable  <= a_start.crc_enable;
      chunk_drop_errors <= a_start.drop_errors;
      chunk_stored_crc  <= a_start.stored_crc;
      chunk_out_length  <= a_start.out_length;
    end
  end

  // ===========================================================================
  // Stages P, M and E: fixed delay behind the window read
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
      m_valid <= 1'b0;
      e_valid <= 1'b0;
      p_fresh <= 1'b0;
      m_fresh <= 1'b0;
    end else begin
      p_valid <= b_fire;
      m_valid <= p_valid;
      e_valid <= m_valid;
      p_fresh <= b_fire && fresh;
      m_fresh <= p_fresh;
    end
  end

  always_ff @(posedge clk) begin
    p_lane <= fresh_lane;
    m_lane <= p_lane;
  end

  always_ff @(posedge clk) begin
    p_op        <= b_op;
    m_op        <= p_op;
    e_op        <= m_op;
    p_odd_bank  <= op_row[2:1];
    p_even_bank <= op_row[2:1] + {1'b0, op_row[0]};
    m_odd_bank  <= p_odd_bank;
    m_even_bank <= p_even_bank;
  end

  // ===========================================================================
  // Window banks
  // ===========================================================================

  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [7:0]              bank_addr [BANKS];
  logic [255:0]            bank_rdata [BANKS];
  logic [255:0]            write_data;

  logic [BANKS-1:0]        write_hit;
  logic [BANKS-1:0]        held_banks;
  logic [BANKS-1:0]        write_now;
  logic [BANKS-1:0]        copy_hit;
  logic [BANKS-1:0]        drain_hit;
  logic [10:0]             e_write_row;
  logic [10:0]             held_row;
  logic [255:0]            e_write_data;

  logic                    drain_issue;
  logic [11:0]             drain_issue_row;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      copy_hit[bank]  = b_fire && fresh && op_banks[bank];
      drain_hit[bank] = drain_issue && (drain_issue_row[2:0] == 3'(bank));
    end
  end

  // A row write that meets a fresh copy read on its bank waits one cycle in
  // the hold register and then goes ahead of every read. Row writes are at
  // least two cycles apart, so the register is free when the next one comes,
  // and write_data keeps its word until then. A read of the held row meets it
  // on its bank and waits, so the hold needs no forwarding.
  assign write_now = (write_hit & ~copy_hit) | held_banks;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce    <= '0;
      bank_we    <= '0;
      held_banks <= '0;
    end else begin
      bank_ce    <= write_hit | held_banks | copy_hit | drain_hit;
      bank_we    <= write_now;
      held_banks <= write_hit & copy_hit;
    end
  end

  always_ff @(posedge clk) begin
    held_row <= e_write_row;
  end

  // The selects exclude each other apart from a row write that meets a copy
  // read, so the late ones are tested first
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (copy_hit[bank]) begin
        bank_addr[bank] <= (bank_low == 3'(bank)) ? op_row[10:3] : op_row_next[10:3];
      end else if (drain_hit[bank]) begin
        bank_addr[bank] <= drain_issue_row[10:3];
      end else if (held_banks[bank]) begin
        bank_addr[bank] <= held_row[10:3];
      end else if (write_hit[bank]) begin
        bank_addr[bank] <= e_write_row[10:3];
      end
    end
    if (e_write) begin
      write_data <= e_write_data;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dcmp_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (write_data),
      .rdata (bank_rdata[bank])
    );
  end

  // Two read lane pairs after the bank select, so that a segment can use a kept
  // pair while the other segment's pair is read
  logic [255:0]            even_lane [2];
  logic [255:0]            odd_lane [2];

  // Lane selects. Even banks stand in the west engine channel and odd banks
  // in the east one, and the kept nets stop synthesis from merging a lane's
  // select with the other lane's banks.
  (* keep *) logic [255:0] even_word;
  (* keep *) logic [255:0] odd_word;

  assign even_word = bank_rdata[{m_even_bank, 1'b0}];
  assign odd_word  = bank_rdata[{m_odd_bank, 1'b1}];

  always_ff @(posedge clk) begin
    if (m_fresh) begin
      even_lane[m_lane] <= even_word;
      odd_lane[m_lane]  <= odd_word;
    end
  end

  // ===========================================================================
  // Stage E: merge into the history
  // ===========================================================================

  logic [127:0]            history [8];
  logic [LENGTH_BITS-1:0]  produced;

  logic [255:0]            window_pair [8];
  logic [255:0]            source1;
  logic [255:0]            source2;
  logic [255:0]            shifted1;
  logic [255:0]            shifted2;
  logic [127:0]            current;
  logic [127:0]            merged;
  logic [7:0]              e_window_pick1;
  logic [7:0]              e_window_pick2;
  logic [7:0]              e_low_pick1;
  logic [7:0]              e_low_pick2;
  logic [7:0]              e_high_pick1;
  logic [7:0]              e_high_pick2;
  logic [7:0]              e_current_pick;

  logic                    e_data;
  logic                    e_start;
  logic                    e_end;
  logic                    e_complete_half;
  logic                    e_flush;
  logic [1:0]              e_pair_slot;
  logic [2:0]              tail_slot;
  logic [LENGTH_BITS-1:0]  e_produced;
  logic [LENGTH_BITS-1:0]  produced_next;

  logic                    m_data;
  logic                    m_end;
  logic                    m_row_write;
  logic                    m_flush;
  logic [10:0]             m_write_row;

  assign e_data  = e_valid && (e_op.kind == KIND_DATA);
  assign e_start = e_valid && (e_op.kind == KIND_START);
  assign e_end   = e_valid && (e_op.kind == KIND_END);

  // A lane pair holds byte a of its rows at position a[5:0], so the 32 bytes
  // from a source position are a rotation of the pair by its half-row a[5:4]
  function automatic logic [255:0] rotate_pair(input logic [511:0] rows, input logic [1:0] half);
    case (half)
      2'd0:    return rows[255:0];
      2'd1:    return rows[383:128];
      2'd2:    return rows[511:256];
      default: return {rows[127:0], rows[511:384]};
    endcase
  endfunction

  // Source picks, decoded one stage early. Each pick drives some 250 select
  // gates, and the decode in front of that fan-out was on the longest path
  // into the history and the CRC data.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      e_window_pick1[k] <= m_op.window1 && ({m_op.lane1, m_op.base1[5:4]} == 3'(k));
      e_window_pick2[k] <= m_op.window2 && ({m_op.lane2, m_op.base2[5:4]} == 3'(k));
      e_low_pick1[k]    <= !m_op.window1 && (m_op.base1[6:4] == 3'(k));
      e_low_pick2[k]    <= !m_op.window2 && (m_op.base2[6:4] == 3'(k));
      e_high_pick1[k]   <= !m_op.window1 && (m_op.upper1 == 3'(k));
      e_high_pick2[k]   <= !m_op.window2 && (m_op.upper2 == 3'(k));
      e_current_pick[k] <= (m_op.half_row[2:0] == 3'(k));
    end
  end

  // Source half-rows, one-hot selects
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      window_pair[k] = rotate_pair({odd_lane[k / 4], even_lane[k / 4]}, 2'(k % 4));
    end
  end

  always_comb begin
    source1 = '0;
    source2 = '0;
    current = '0;
    for (int k = 0; k < 8; k++) begin
      source1 = source1 | ({256{e_window_pick1[k]}} & window_pair[k])
                        | ({256{e_high_pick1[k]}} & {history[k], 128'd0})
                        | ({256{e_low_pick1[k]}} & {128'd0, history[k]});
      source2 = source2 | ({256{e_window_pick2[k]}} & window_pair[k])
                        | ({256{e_high_pick2[k]}} & {history[k], 128'd0})
                        | ({256{e_low_pick2[k]}} & {128'd0, history[k]});
      current = current | ({128{e_current_pick[k]}} & history[k]);
    end
  end

  assign shifted1 = source1 >> {e_op.base1[3:0], 3'b000};
  assign shifted2 = source2 >> {e_op.base2[3:0], 3'b000};

  // Lane merge
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (e_op.mask1[lane]) begin
        merged[lane*8 +: 8] = e_op.copy1 ? shifted1[lane*8 +: 8] : e_op.data[lane*8 +: 8];
      end else if (e_op.mask2[lane]) begin
        merged[lane*8 +: 8] = e_op.copy2 ? shifted2[lane*8 +: 8] : e_op.data[lane*8 +: 8];
      end else begin
        merged[lane*8 +: 8] = current[lane*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e_data) begin
      history[e_op.half_row[2:0]] <= merged;
    end
  end

  assign e_produced = {1'b0, e_op.half_row, 4'b0000} + {{(LENGTH_BITS-5){1'b0}}, e_op.end_lane};

  always_comb begin
    produced_next = produced;
    if (e_start) begin
      produced_next = '0;
    end else if (e_data && e_op.last_op) begin
      produced_next = e_produced;
    end
  end

  always_ff @(posedge clk) begin
    produced <= produced_next;
  end

  // Row writes, and the partial last row at the chunk end. They are decided a
  // stage early, so that the bank selects see them straight from flops.
  assign m_data      = m_valid && (m_op.kind == KIND_DATA);
  assign m_end       = m_valid && (m_op.kind == KIND_END);
  assign m_row_write = m_data && m_op.last_op && m_op.end_lane[4] && m_op.half_row[0];
  assign m_flush     = m_end && (produced_next[4:0] != 5'd0);
  assign m_write_row = m_flush ? produced_next[15:5] : m_op.half_row[11:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      e_write   <= 1'b0;
      e_flush   <= 1'b0;
      write_hit <= '0;
    end else begin
      e_write <= m_row_write || m_flush;
      e_flush <= m_flush;
      for (int bank = 0; bank < BANKS; bank++) begin
        write_hit[bank] <= (m_row_write || m_flush) && (m_write_row[2:0] == 3'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    e_write_row <= m_write_row;
  end

  assign e_complete_half = e_data && e_op.last_op && e_op.end_lane[4];
  assign write_banks     = held_banks;
  assign e_pair_slot     = e_flush ? produced[6:5] : e_op.half_row[2:1];
  assign e_write_data    = {e_flush ? history[{e_pair_slot, 1'b1}] : merged, history[{e_pair_slot, 1'b0}]};
  assign tail_slot       = produced[6:4];

  // ===========================================================================
  // CRC lane requests
  // ===========================================================================

  logic                    crc_start;
  logic                    crc_block_valid;
  logic                    crc_last_valid;
  logic [127:0]            crc_data;
  logic [3:0]              crc_last_count;
  logic                    crc_busy;
  logic                    crc_done;
  logic                    crc_match;
  logic                    finish_check_crc;

  assign finish_check_crc = chunk_crc_enable && (e_op.cause == CAUSE_NONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_start       <= 1'b0;
      crc_block_valid <= 1'b0;
      crc_last_valid  <= 1'b0;
    end else begin
      crc_start       <= e_start && chunk_crc_enable;
      crc_block_valid <= e_complete_half && chunk_crc_enable;
      crc_last_valid  <= e_end && finish_check_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (e_end) begin
      crc_data       <= history[tail_slot];
      crc_last_count <= produced[3:0];
    end else if (e_complete_half) begin
      crc_data <= merged;
    end
  end

  dcmp_crc32c_lane u_crc (
    .clk         (crc_clk),
    .rst         (crc_rst),
    .active      (crc_busy),
    .start       (crc_start),
    .block_valid (crc_block_valid),
    .last_valid  (crc_last_valid),
    .data        (crc_data),
    .last_count  (crc_last_count),
    .expected    (chunk_stored_crc),
    .done        (crc_done),
    .match       (crc_match)
  );

  assign crc_active = crc_busy || crc_start || crc_block_valid || crc_last_valid;

  // ===========================================================================
  // Chunk result
  // ===========================================================================

  logic                    finish_drop_errors;
  logic [11:0]             drain_rows;
  logic                    enter_drain;
  logic                    result_send;
  logic [RESULT_BITS-1:0]  result_credits;
  finish_state_t           finish_next;

  // A result goes out as a one-cycle pulse against the one slot of the
  // reorder buffer, whose credit comes back once the result has left it
  assign result_send = (finish_state == FINISH_RESULT) && (result_credits != '0);
  assign enter_drain = result_send && res_has_data;

  always_comb begin
    finish_next = finish_state;
    case (finish_state)
      FINISH_IDLE: begin
        if (e_end) begin
          finish_next = finish_check_crc ? FINISH_CRC : FINISH_RESULT;
        end
      end
      FINISH_CRC: begin
        if (crc_done && !crc_last_valid) begin
          finish_next = FINISH_RESULT;
        end
      end
      FINISH_RESULT: begin
        if (result_send) begin
          finish_next = res_has_data ? FINISH_DRAIN : FINISH_IDLE;
        end
      end
      default: begin
        if (drain_send_last) begin
          finish_next = FINISH_IDLE;
        end
      end
    endcase
  end

  // The credit pulse enters the count through one mux
  always_ff @(posedge clk) begin
    if (rst) begin
      finish_state   <= FINISH_IDLE;
      res_valid      <= 1'b0;
      result_credits <= RESULT_BITS'(RESULT_CREDITS);
    end else begin
      finish_state   <= finish_next;
      res_valid      <= result_send;
      if (res_credit) begin
        result_credits <= result_credits - RESULT_BITS'(result_send) + RESULT_BITS'(1);
      end else begin
        result_credits <= result_credits - RESULT_BITS'(result_send);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e_end) begin
      res_seq            <= chunk_seq;
      res_tid            <= chunk_tid;
      res_length         <= produced;
      res_cause          <= e_op.cause;
      res_has_data       <= (e_op.cause == CAUSE_NONE) && (produced != '0);
      finish_drop_errors <= chunk_drop_errors;
      drain_rows         <= 12'((produced + LENGTH_BITS'(31)) >> 5);
    end else if ((finish_state == FINISH_CRC) && crc_done && !crc_last_valid && !crc_match) begin
      res_cause    <= CAUSE_CRC;
      res_has_data <= !finish_drop_errors && (res_length != '0);
    end
  end

  // ===========================================================================
  // Drain
  // ===========================================================================

  logic                    drain_p_valid;
  logic [11:0]             drain_p_row;
  logic                    drain_m_valid;
  logic [11:0]             drain_m_row;
  logic [BANKS-1:0]        drain_m_select;
  logic [255:0]            drain_word;
  logic [DRAIN_BITS-1:0]   drain_credits;
  logic                    drain_credit_ok;
  logic                    drain_room;
  logic                    drain_send;
  logic                    drain_send_last;
  logic                    drain_squash;
  logic [BANKS-1:0]        bank_busy;

  // The drain yields to any fresh read that only a write can stall, so that it
  // does not wait on the whole issue decision
  assign fresh_candidate = a_valid && fresh && !protect_stall;
  assign bank_busy       = write_hit | held_banks | (fresh_candidate ? op_banks : '0);

  // A row read is issued without a credit and sent from stage M only with
  // one. Without a credit the row is dropped, the one behind it too, and the
  // read is issued again from that row. While no credit is held, a new read
  // waits until the stages are empty.
  assign drain_credit_ok = drain_credits != '0;
  assign drain_room      = (finish_state == FINISH_DRAIN) && (drain_issue_row < drain_rows) &&
                           !bank_busy[drain_issue_row[2:0]];
  assign drain_send      = drain_m_valid && drain_credit_ok;
  assign drain_send_last = drain_send && (drain_m_row == drain_rows - 12'd1);
  assign drain_squash    = drain_m_valid && !drain_credit_ok;
  assign drain_issue     = drain_room && !drain_squash &&
                           (drain_credit_ok || !(drain_p_valid || drain_m_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_p_valid <= 1'b0;
      drain_m_valid <= 1'b0;
      drain_valid   <= 1'b0;
      drain_credits <= DRAIN_BITS'(DRAIN_CREDITS);
    end else begin
      drain_p_valid <= drain_issue;
      drain_m_valid <= drain_p_valid && !drain_squash;
      drain_valid   <= drain_send;
      if (drain_credit) begin
        drain_credits <= drain_credits - DRAIN_BITS'(drain_send) + DRAIN_BITS'(1);
      end else begin
        drain_credits <= drain_credits - DRAIN_BITS'(drain_send);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_issue_row  <= '0;
      drain_accept_row <= '0;
    end else if (enter_drain) begin
      drain_issue_row  <= '0;
      drain_accept_row <= '0;
    end else begin
      if (drain_squash) begin
        drain_issue_row <= drain_m_row;
      end else if (drain_issue) begin
        drain_issue_row <= drain_issue_row + 12'd1;
      end
      if (drain_send) begin
        drain_accept_row <= drain_m_row + 12'd1;
      end
    end
  end

  // Bank select of the row read, one-hot from a flop, in the even and odd
  // halves of the window as for the copy reads
  (* keep *) logic [255:0] drain_even;
  (* keep *) logic [255:0] drain_odd;

  always_comb begin
    drain_even = '0;
    drain_odd  = '0;
    for (int pair = 0; pair < BANKS / 2; pair++) begin
      if (drain_m_select[2 * pair]) begin
        drain_even = drain_even | bank_rdata[2 * pair];
      end
      if (drain_m_select[2 * pair + 1]) begin
        drain_odd = drain_odd | bank_rdata[2 * pair + 1];
      end
    end
  end

  assign drain_word = drain_even | drain_odd;

  always_ff @(posedge clk) begin
    drain_p_row <= drain_issue_row;
    drain_m_row <= drain_p_row;
    for (int bank = 0; bank < BANKS; bank++) begin
      drain_m_select[bank] <= (drain_p_row[2:0] == 3'(bank));
    end
    if (drain_send) begin
      drain_data <= drain_word;
      drain_last <= (drain_m_row == drain_rows - 12'd1);
    end
  end

  // ===========================================================================
  // Activity
  // ===========================================================================

  assign active = (fifo_full != '0) || f_valid || a_valid || p_valid || m_valid || e_valid ||
                  (finish_state != FINISH_IDLE) || credit_return ||
                  drain_p_valid || drain_m_valid || drain_valid || (bank_ce != '0) || (held_banks != '0) ||
                  crc_active ||
                  res_valid || (result_credits != RESULT_BITS'(RESULT_CREDITS)) ||
                  (drain_credits != DRAIN_BITS'(DRAIN_CREDITS));

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Rows of the current chunk that the macros have taken, and the newest source
  // byte of every window segment, tracked only for the checks below
  logic [11:0]             check_written;
  logic [11:0]             check_kept_written [2];
  logic [10:0]             check_write_row;
  logic [15:0]             b_newest1;
  logic [15:0]             b_newest2;
  logic                    b_used1;
  logic                    b_used2;
  logic [16:0]             b_pair_end;
  logic [16:0]             b_half_row_end;
  logic [15:0]             p_newest1;
  logic [15:0]             p_newest2;
  logic                    p_used1;
  logic                    p_used2;
  logic [11:0]             p_limit1;
  logic [11:0]             p_limit2;

  // Checks start once the reset has been held for six cycles, longer than a
  // random start can show it through the synchronizer and the reset stages.
  // The flags have no reset of their own and count as clear while unknown.
  logic [2:0]              reset_cycles = 3'd0;
  logic                    checks_armed = 1'b0;
  logic                    checks_off;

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

  assign checks_off = rst || (checks_armed !== 1'b1);

  assign b_newest1      = a_base1 + 16'(a_cmd.split_lane - 5'd1);
  assign b_newest2      = a_base2 + 16'(a_cmd.end_lane - 5'd1);
  assign b_used1        = b_fire && !b_phase && a_window1;
  assign b_used2        = b_fire && !split && a_window2;
  assign b_pair_end     = {1'b0, op_row_next, 5'd31};
  assign b_half_row_end = {1'b0, a_cmd.half_row, 4'hf};

  always_ff @(posedge clk) begin
    check_write_row <= (held_banks != '0) ? held_row : e_write_row;
    p_newest1       <= b_newest1;
    p_newest2       <= b_newest2;
    p_used1         <= b_used1;
    p_used2         <= b_used2;
    if (rst || (b_fire && a_is_start)) begin
      check_written <= '0;
    end else if ((bank_ce & bank_we) != '0) begin
      check_written <= {1'b0, check_write_row} + 12'd1;
    end
    if (p_fresh) begin
      check_kept_written[p_lane] <= check_written;
    end
  end

  assign p_limit1 = (p_fresh && (p_lane == p_op.lane1)) ? check_written : check_kept_written[p_op.lane1];
  assign p_limit2 = (p_fresh && (p_lane == p_op.lane2)) ? check_written : check_kept_written[p_op.lane2];

  assert property (@(posedge clk) disable iff (checks_off) !cmd_valid || !(&fifo_full))
    else $error("command FIFO overflow");

  assert property (@(posedge clk) disable iff (checks_off) !p_used1 || ({1'b0, p_newest1[15:5]} < p_limit1))
    else $error("window source of segment 1 not written before its read");

  assert property (@(posedge clk) disable iff (checks_off) !p_used2 || ({1'b0, p_newest2[15:5]} < p_limit2))
    else $error("window source of segment 2 not written before its read");

  // N = 64: the half-rows in stages P and M, and the row of the half-row in
  // stage E, are not readable when a read issues, since a read goes ahead of
  // the row write that it meets on a bank. Later segments may use any byte of
  // a kept pair, so the whole pair must lie N + 16 bytes behind the end of the
  // issuing command's half-row. A source that starts before byte 0 reads rows
  // 2047 and 0, and only row 0 is used.
  assert property (@(posedge clk) disable iff (checks_off)
                   !(b_fire && fresh) || (b_pair_end + 17'(UNREADABLE_BYTES + 16) <= b_half_row_end))
    else $error("window read less than N + 16 bytes behind the output");

  assert property (@(posedge clk) disable iff (checks_off) !((held_banks != '0) && (write_hit != '0)))
    else $error("row write while the hold register is full");

  assert property (@(posedge clk) disable iff (checks_off) !drain_m_valid || (drain_m_row == drain_accept_row))
    else $error("drain rows out of order");

  // Credit counts stay within the receive slots behind them
  assert property (@(posedge clk) disable iff (checks_off)
                   (result_credits <= RESULT_BITS'(RESULT_CREDITS)) && !(result_send && (result_credits == '0)))
    else $error("result credit count out of range");

  assert property (@(posedge clk) disable iff (checks_off)
                   !(res_credit && (result_credits == RESULT_BITS'(RESULT_CREDITS))))
    else $error("result credit returned beyond the receive slots");

  assert property (@(posedge clk) disable iff (checks_off)
                   (drain_credits <= DRAIN_BITS'(DRAIN_CREDITS)) && !(drain_send && (drain_credits == '0)))
    else $error("drain credit count out of range");

  assert property (@(posedge clk) disable iff (checks_off)
                   !(drain_credit && !drain_send && (drain_credits == DRAIN_BITS'(DRAIN_CREDITS))))
    else $error("drain credit returned beyond the receive slots");

  assert property (@(posedge clk) disable iff (checks_off)
                   !(e_end && (e_op.cause == CAUSE_NONE)) || (produced == chunk_out_length))
    else $error("chunk length differs from its start command");

endmodule
