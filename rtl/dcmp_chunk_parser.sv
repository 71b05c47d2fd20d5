// ----------------------------------------------------------------------------
// dcmp_chunk_parser.sv  Ingress buffers, chunk headers and dispatch
// ----------------------------------------------------------------------------

module dcmp_chunk_parser
  import dcmp_pkg::*;
#(
  parameter int NUM_DECODERS = 4
) (
  input  logic                                      clk,
  input  logic                                      rst,

  // Input stream
  input  logic [255:0]                              s_axis_tdata,
  input  logic [31:0]                               s_axis_tkeep,
  input  logic                                      s_axis_tlast,
  input  logic [1:0]                                s_axis_tid,
  input  logic                                      s_axis_tvalid,
  output logic                                      s_axis_tready,
  output logic [CONTEXTS-1:0]                       s_axis_room,

  // Descriptors, one field bus for every decoder
  output logic [NUM_DECODERS-1:0]                   desc_valid,
  input  logic [NUM_DECODERS-1:0]                   desc_ready,
  output logic [SEQ_BITS-1:0]                       desc_seq,
  output logic [1:0]                                desc_tid,
  output logic                                      desc_uncompressed,
  output logic [LENGTH_BITS-1:0]                    desc_length,
  output logic [4:0]                                desc_offset,
  output logic                                      desc_crc_enable,
  output logic                                      desc_drop_errors,

  // Input buffer rows, one data bus for every decoder
  output logic [NUM_DECODERS-1:0]                   ib_wr_valid,
  output logic [255:0]                              ib_wr_data,
  output logic [5:0]                                ib_wr_bytes,
  output logic                                      ib_wr_truncated,
  input  logic [NUM_DECODERS-1:0]                   ib_wr_credit,

  // Framing errors and releases
  output logic                                      ferr_valid,
  input  logic                                      ferr_ready,
  output logic [SEQ_BITS-1:0]                       ferr_seq,
  output logic [1:0]                                ferr_tid,
  output logic [2:0]                                ferr_cause,
  input  logic                                      seq_release,

  // Decoder windows left by their last chunk
  input  logic [NUM_DECODERS-1:0]                   window_clear,
  input  logic [NUM_DECODERS-1:0][SEQ_BITS-1:0]     window_clear_seq
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int DEPTH         = 4;
  localparam int DECODER_BITS  = (NUM_DECODERS > 1) ? $clog2(NUM_DECODERS) : 1;
  localparam int ROW_BITS      = $clog2(ROW_CREDITS + 1);

  localparam logic [2:0] MODE_HEADER     = 3'd0;
  localparam logic [2:0] MODE_IDENTIFIER = 3'd1;
  localparam logic [2:0] MODE_CONFIG     = 3'd2;
  localparam logic [2:0] MODE_PAYLOAD    = 3'd3;
  localparam logic [2:0] MODE_SKIP       = 3'd4;
  localparam logic [2:0] MODE_DROP       = 3'd5;

  localparam logic [23:0] MAX_COMPRESSED   = 24'd76494;
  localparam logic [23:0] MAX_UNCOMPRESSED = 24'd65540;
  localparam logic [23:0] MIN_DATA         = 24'd5;

  localparam logic [47:0] IDENTIFIER = 48'h59_70_50_61_4e_73;

  localparam logic [NUM_DECODERS-1:0] PRESENT = '1;

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   bytes;
    logic         last;
  } beat_t;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic         ready_q;
  logic         in_valid_q;
  logic [1:0]   in_tid_q;
  logic [255:0] in_data_q;
  logic [31:0]  in_keep_q;
  logic         in_last_q;
  beat_t        in_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q    <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      ready_q    <= 1'b1;
      in_valid_q <= s_axis_tvalid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_tid_q  <= s_axis_tid;
    in_data_q <= s_axis_tdata;
    in_keep_q <= s_axis_tkeep;
    in_last_q <= s_axis_tlast;
  end

  // The ready and the room flags fall with the unit's reset itself, a cycle
  // ahead of their registers, so that no beat is taken in the cycle in which
  // the reset reaches the parser.
  assign s_axis_tready = ready_q & ~rst;

  // Enables are contiguous from byte 0, so the count is the length of a thermometer code
  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [5:0] count;
    count    = '0;
    count[5] = keep[31];
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int multiple = 1; multiple < 32; multiple += 2) begin
        if ((multiple << bit_index) < 32) begin
          count[bit_index] = count[bit_index]
                           | (keep[(multiple << bit_index) - 1] & ~keep[((multiple + 1) << bit_index) - 1]);
        end
      end
    end
    return count;
  endfunction

  assign in_beat.data  = in_data_q;
  assign in_beat.bytes = keep_count(in_keep_q);
  assign in_beat.last  = in_last_q;

  // ==========================================================================
  // Ingress buffers
  // ==========================================================================

  beat_t [DEPTH-1:0]   entry_q [CONTEXTS];
  logic [2:0]          fill_q  [CONTEXTS];
  logic [CONTEXTS-1:0] push;
  logic [CONTEXTS-1:0] pop;
  logic [CONTEXTS-1:0] room_next;

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_ingress
    assign push[context_index] = in_valid_q & (in_tid_q == context_index);

    always_ff @(posedge clk) begin
      if (rst) begin
        fill_q[context_index] <= '0;
      end else begin
        fill_q[context_index] <= fill_q[context_index]
                               + {2'b00, push[context_index]}
                               - {2'b00, pop[context_index]};
      end
    end

    // Shift register, head in entry 0
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (pop[context_index]) begin
          if (slot == DEPTH - 1 || (push[context_index] && fill_q[context_index] == 3'(slot + 1))) begin
            entry_q[context_index][slot] <= in_beat;
          end else begin
            entry_q[context_index][slot] <= entry_q[context_index][(slot + 1) % DEPTH];
          end
        end else if (push[context_index] && fill_q[context_index] == 3'(slot)) begin
          entry_q[context_index][slot] <= in_beat;
        end
      end
    end

    // The beat now in the input register already holds one of the four entries
    assign room_next[context_index] = (fill_q[context_index] + {2'b00, push[context_index]}
                                       - {2'b00, pop[context_index]} == 3'd0)
                                    & ~(s_axis_tvalid & ready_q & (s_axis_tid == context_index));
  end

  logic [CONTEXTS-1:0] room_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= '0;
    end else begin
      room_q <= room_next;
    end
  end

  assign s_axis_room = room_q & {CONTEXTS{~rst}};

  // ==========================================================================
  // Context state
  // ==========================================================================

  logic [2:0]              mode_q      [CONTEXTS];
  logic                    first_q     [CONTEXTS];
  logic [2:0]              collected_q [CONTEXTS];
  logic [23:0]             hold_q      [CONTEXTS];
  logic [23:0]             remaining_q [CONTEXTS];
  logic [DECODER_BITS-1:0] decoder_q   [CONTEXTS];
  logic                    reported_q  [CONTEXTS];
  logic [4:0]              offset_q    [CONTEXTS];
  logic [CONTEXTS-1:0]     blocked_q;
  logic [CONTEXTS-1:0]     wait_decoder_q;

  // ==========================================================================
  // Context choice, one cycle ahead of stage 1
  // ==========================================================================

  logic                    s2_valid_q;
  logic [1:0]              s2_context_q;

  logic [1:0]              round_q;
  logic [CONTEXTS-1:0]     request;
  logic                    next_pick_valid;
  logic [1:0]              next_pick;
  logic                    pick_valid_q;
  logic [1:0]              pick_q;

  // The context now in stage 1 is left out, since stage 2 updates it next cycle
  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      request[context_index] = (fill_q[context_index] != 3'd0)
                             & ~blocked_q[context_index]
                             & ~(pick_valid_q & (pick_q == 2'(context_index)));
    end
  end

  // Round robin from the context after the last one chosen
  always_comb begin
    next_pick_valid = 1'b0;
    next_pick       = round_q;
    for (int step = CONTEXTS - 1; step >= 0; step--) begin
      if (request[2'(round_q + 2'(step))]) begin
        next_pick_valid = 1'b1;
        next_pick       = 2'(round_q + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_q      <= '0;
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= next_pick_valid;
      if (next_pick_valid) begin
        round_q <= next_pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_q <= next_pick;
  end

  // ==========================================================================
  // Stage 1: head beat and header byte select
  // ==========================================================================

  logic                    stage1_valid;
  beat_t                   head;
  logic [7:0]              head_bytes [32];
  logic [4:0]              pick_offset;
  logic [5:0][7:0]         window;

  // A choice made before the last pop or block of its context is dropped here
  assign stage1_valid = pick_valid_q & (fill_q[pick_q] != 3'd0) & ~blocked_q[pick_q];
  assign head         = entry_q[pick_q][0];
  assign pick_offset  = offset_q[pick_q];

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_head_bytes
    assign head_bytes[byte_index] = head.data[8 * byte_index +: 8];
  end

  // Header bytes at any offset, one byte select a window position
  for (genvar position = 0; position < 6; position++) begin : g_window
    logic [4:0] index;
    assign index            = pick_offset + 5'(position);
    assign window[position] = head_bytes[index];
  end

  // ==========================================================================
  // Stage 2 registers
  // ==========================================================================

  logic [255:0]            s2_data_q;
  logic                    s2_last_q;
  logic [4:0]              s2_offset_q;
  logic [5:0]              s2_avail_q;
  logic [5:0][7:0]         s2_window_q;
  logic [2:0]              s2_mode_q;
  logic                    s2_first_q;
  logic [2:0]              s2_collected_q;
  logic [23:0]             s2_hold_q;
  logic [23:0]             s2_remaining_q;
  logic [DECODER_BITS-1:0] s2_decoder_q;
  logic                    s2_reported_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_context_q   <= pick_q;
    s2_data_q      <= head.data;
    s2_last_q      <= head.last;
    s2_offset_q    <= pick_offset;
    s2_avail_q     <= head.bytes - {1'b0, pick_offset};
    s2_window_q    <= window;
    s2_mode_q      <= mode_q[pick_q];
    s2_first_q     <= first_q[pick_q];
    s2_collected_q <= collected_q[pick_q];
    s2_hold_q      <= hold_q[pick_q];
    s2_remaining_q <= remaining_q[pick_q];
    s2_decoder_q   <= decoder_q[pick_q];
    s2_reported_q  <= reported_q[pick_q];
  end

  // ==========================================================================
  // Stage 2: one parser step
  // ==========================================================================

  // Header or configuration word, held bytes first
  logic [7:0]  field [4];
  logic [2:0]  field_need;
  logic        field_complete;
  logic [7:0]  chunk_type;
  logic [23:0] chunk_length;
  logic [31:0] config_word;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      field[position] = s2_window_q[0];
      for (int held = 0; held < 4; held++) begin
        if (s2_collected_q == 3'(held)) begin
          if (position < held) begin
            field[position] = s2_hold_q[8 * position +: 8];
          end else begin
            field[position] = s2_window_q[position - held];
          end
        end
      end
    end
  end

  assign field_need     = 3'd4 - s2_collected_q;
  assign field_complete = s2_avail_q >= {3'b000, field_need};
  assign chunk_type     = field[0];
  assign chunk_length   = {field[3], field[2], field[1]};
  assign config_word    = {field[3], field[2], field[1], field[0]};

  // Chunk type decode
  logic type_identifier;
  logic type_compressed;
  logic type_uncompressed;
  logic type_reserved;
  logic type_config;
  logic length_data_ok;

  assign type_identifier   = chunk_type == 8'hff;
  assign type_compressed   = chunk_type == 8'h00;
  assign type_uncompressed = chunk_type == 8'h01;
  assign type_reserved     = ~chunk_type[7] & (chunk_type[6:1] != 6'd0);
  assign type_config       = chunk_type == 8'h80;

  assign length_data_ok = (chunk_length >= MIN_DATA)
                        & (chunk_length <= (type_uncompressed ? MAX_UNCOMPRESSED : MAX_COMPRESSED));

  // Stream identifier body
  logic [2:0] identifier_need;
  logic [5:0] identifier_take;
  logic       identifier_mismatch;

  assign identifier_need = 3'd6 - s2_collected_q;
  assign identifier_take = (s2_avail_q < {3'b000, identifier_need}) ? s2_avail_q : {3'b000, identifier_need};

  always_comb begin
    identifier_mismatch = 1'b0;
    for (int position = 0; position < 6; position++) begin
      for (int held = 0; held < 6; held++) begin
        if (s2_collected_q == 3'(held) && position + held < 6 && 6'(position) < identifier_take) begin
          if (s2_window_q[position] != IDENTIFIER[8 * (position + held) +: 8]) begin
            identifier_mismatch = 1'b1;
          end
        end
      end
    end
  end

  // Configuration word check
  logic                    config_ok;
  logic [NUM_DECODERS-1:0] config_mask;

  assign config_mask = config_word[8 +: NUM_DECODERS] & PRESENT;
  assign config_ok   = (config_word[7:2] == 6'd0) & (config_word[31:12] == 20'd0) & (config_mask != '0);

  // Body of a payload or skipped chunk
  logic        body_fits;
  logic [23:0] body_left;

  assign body_fits = (s2_remaining_q[23:6] == 18'd0) & (s2_remaining_q[5:0] <= s2_avail_q);
  assign body_left = s2_remaining_q - {18'd0, s2_avail_q};

  // Step outcome
  logic                    step_pop;
  logic [4:0]              step_consume;
  logic [2:0]              next_mode;
  logic                    next_first;
  logic [2:0]              next_collected;
  logic [23:0]             next_hold;
  logic [23:0]             next_remaining;
  logic                    next_reported;
  logic                    step_dispatch;
  logic                    step_error;
  logic [2:0]              step_cause;
  logic                    step_row;
  logic [5:0]              row_bytes;
  logic                    row_truncated;
  logic                    step_config;
  logic                    header_end;

  always_comb begin
    step_pop       = 1'b0;
    step_consume   = '0;
    next_mode      = s2_mode_q;
    next_first     = s2_first_q;
    next_collected = s2_collected_q;
    next_hold      = {field[2], field[1], field[0]};
    next_remaining = s2_remaining_q;
    next_reported  = s2_reported_q;
    step_dispatch  = 1'b0;
    step_error     = 1'b0;
    step_cause     = CAUSE_NONE;
    step_row       = 1'b0;
    row_bytes      = body_fits ? s2_remaining_q[5:0] : s2_avail_q;
    row_truncated  = s2_last_q & ~body_fits;
    step_config    = 1'b0;
    header_end     = s2_avail_q == {3'b000, field_need};

    case (s2_mode_q)

      // Chunk header
      MODE_HEADER: begin
        if (!field_complete) begin
          step_pop       = 1'b1;
          next_collected = s2_collected_q + s2_avail_q[2:0];
          if (s2_last_q) begin
            step_error = 1'b1;
            if (s2_first_q && !type_identifier) begin
              step_cause = CAUSE_STREAM_ID;
            end else if (!s2_first_q && type_reserved) begin
              step_cause = CAUSE_RESERVED_TYPE;
            end else begin
              step_cause = CAUSE_TRUNCATED;
            end
          end
        end else begin
          step_consume   = {2'b00, field_need};
          step_pop       = header_end;
          next_collected = '0;
          next_remaining = chunk_length;
          next_reported  = 1'b0;
          if (s2_first_q && !type_identifier) begin
            step_error = 1'b1;
            step_cause = CAUSE_STREAM_ID;
            next_mode  = MODE_DROP;
          end else if (type_identifier) begin
            if (chunk_length == 24'd6) begin
              next_mode  = MODE_IDENTIFIER;
              next_first = 1'b0;
              if (header_end && s2_last_q) begin
                step_error = 1'b1;
                step_cause = CAUSE_TRUNCATED;
              end
            end else begin
              step_error = 1'b1;
              step_cause = CAUSE_STREAM_ID;
              next_mode  = MODE_DROP;
            end
          end else if (type_reserved) begin
            step_error    = 1'b1;
            step_cause    = CAUSE_RESERVED_TYPE;
            next_mode     = (chunk_length == 24'd0) ? MODE_HEADER : MODE_SKIP;
            next_reported = 1'b1;
          end else if (type_compressed || type_uncompressed) begin
            if (!length_data_ok) begin
              step_error    = 1'b1;
              step_cause    = CAUSE_LENGTH;
              next_mode     = MODE_SKIP;
              next_reported = 1'b1;
            end else if (header_end && s2_last_q) begin
              step_error = 1'b1;
              step_cause = CAUSE_TRUNCATED;
            end else begin
              step_dispatch = 1'b1;
              next_mode     = MODE_PAYLOAD;
            end
          end else if (type_config) begin
            if (chunk_length == 24'd4) begin
              next_mode = MODE_CONFIG;
              if (header_end && s2_last_q) begin
                step_error = 1'b1;
                step_cause = CAUSE_TRUNCATED;
              end
            end else begin
              step_error    = 1'b1;
              step_cause    = CAUSE_CONFIG;
              next_mode     = (chunk_length == 24'd0) ? MODE_HEADER : MODE_SKIP;
              next_reported = 1'b1;
            end
          end else begin
            next_mode = (chunk_length == 24'd0) ? MODE_HEADER : MODE_SKIP;
            if (header_end && s2_last_q && chunk_length != 24'd0) begin
              step_error = 1'b1;
              step_cause = CAUSE_TRUNCATED;
            end
          end
        end
      end

      // Stream identifier body
      MODE_IDENTIFIER: begin
        if (identifier_mismatch) begin
          step_error = 1'b1;
          step_cause = CAUSE_STREAM_ID;
          step_pop   = s2_avail_q == identifier_take;
          next_mode  = MODE_DROP;
        end else if (s2_avail_q >= {3'b000, identifier_need}) begin
          step_consume   = {2'b00, identifier_need};
          step_pop       = s2_avail_q == {3'b000, identifier_need};
          next_mode      = MODE_HEADER;
          next_collected = '0;
        end else begin
          step_pop       = 1'b1;
          next_collected = s2_collected_q + s2_avail_q[2:0];
          if (s2_last_q) begin
            step_error = 1'b1;
            step_cause = CAUSE_TRUNCATED;
          end
        end
      end

      // Configuration word
      MODE_CONFIG: begin
        if (field_complete) begin
          step_consume   = {2'b00, field_need};
          step_pop       = header_end;
          next_mode      = MODE_HEADER;
          next_collected = '0;
          if (config_ok) begin
            step_config = 1'b1;
          end else begin
            step_error = 1'b1;
            step_cause = CAUSE_CONFIG;
          end
        end else begin
          step_pop       = 1'b1;
          next_collected = s2_collected_q + s2_avail_q[2:0];
          if (s2_last_q) begin
            step_error = 1'b1;
            step_cause = CAUSE_TRUNCATED;
          end
        end
      end

      // Payload rows to the decoder, truncation marked on the last one
      MODE_PAYLOAD: begin
        step_row = 1'b1;
        if (body_fits) begin
          step_consume = s2_remaining_q[4:0];
          step_pop     = s2_remaining_q[5:0] == s2_avail_q;
          next_mode    = MODE_HEADER;
        end else begin
          step_pop       = 1'b1;
          next_remaining = body_left;
        end
      end

      // Padding, skippable and rejected chunks
      MODE_SKIP: begin
        if (body_fits) begin
          step_consume = s2_remaining_q[4:0];
          step_pop     = s2_remaining_q[5:0] == s2_avail_q;
          next_mode    = MODE_HEADER;
        end else begin
          step_pop       = 1'b1;
          next_remaining = body_left;
          if (s2_last_q && !s2_reported_q) begin
            step_error = 1'b1;
            step_cause = CAUSE_TRUNCATED;
          end
        end
      end

      // Rest of the page
      default: begin
        step_pop = 1'b1;
      end

    endcase
  end

  // ==========================================================================
  // Dispatch and resources
  // ==========================================================================

  logic                    crc_enable_q;
  logic                    drop_errors_q;
  logic [NUM_DECODERS-1:0] mask_q;
  logic [SEQ_BITS-1:0]     seq_q;
  logic [4:0]              in_flight_q;
  logic [NUM_DECODERS-1:0] desc_ready_q;
  logic [NUM_DECODERS-1:0] desc_sent_q;
  logic [NUM_DECODERS-1:0] window_free_q;
  logic [NUM_DECODERS-1:0] given_held_q;
  logic [NUM_DECODERS-1:0] given_oldest;
  logic [NUM_DECODERS-1:0] row_credit_ok;
  logic [NUM_DECODERS-1:0] free;
  logic                    free_any;
  logic [DECODER_BITS-1:0] free_first;
  logic                    seq_available;
  logic                    row_open;
  logic                    stall_allocation;
  logic                    stall;
  logic                    go;
  logic                    allocate;
  logic                    page_end;

  // The decoder's ready is seen through a register here, so it shows the
  // descriptor two cycles after it was sent. The decoder counts as busy in
  // those two cycles.
  assign free = desc_ready_q & window_free_q & mask_q & ~desc_valid & ~desc_sent_q;

  always_comb begin
    free_any   = 1'b0;
    free_first = '0;
    for (int decoder = NUM_DECODERS - 1; decoder >= 0; decoder--) begin
      if (free[decoder]) begin
        free_any   = 1'b1;
        free_first = DECODER_BITS'(decoder);
      end
    end
  end

  assign seq_available = in_flight_q < 5'(MAX_IN_FLIGHT);
  assign row_open      = row_credit_ok[s2_decoder_q];

  assign stall_allocation = (step_dispatch & ~(seq_available & free_any))
                          | (step_error & ~(seq_available & ~ferr_valid));
  assign stall            = stall_allocation | (step_row & ~row_open);
  assign go               = s2_valid_q & ~stall;
  assign allocate         = go & (step_dispatch | step_error);
  assign page_end         = step_pop & s2_last_q;

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_pop
    assign pop[context_index] = go & step_pop & (s2_context_q == 2'(context_index));
  end

  // Sequence numbers, chunks in flight and the oldest chunk
  logic [SEQ_BITS-1:0] head_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_q       <= '0;
      in_flight_q <= '0;
      head_q      <= '0;
    end else begin
      seq_q       <= seq_q + {4'd0, allocate};
      in_flight_q <= in_flight_q + {4'd0, allocate} - {4'd0, seq_release};
      head_q      <= head_q + {4'd0, seq_release};
    end
  end

  // Oldest chunk held in an enabled window
  //
  // Ages count from the head of the release order. With at most 16 chunks
  // in flight the 5-bit difference never wraps, and no two windows hold the
  // same chunk. In the cycle in which a mask is stored every held window
  // counts, because the flag registered from it is used under the new mask.
  logic [NUM_DECODERS-1:0]               contender;
  logic [NUM_DECODERS-1:0][SEQ_BITS-1:0] given_seq_q;
  logic [NUM_DECODERS-1:0][SEQ_BITS-1:0] given_age;

  assign contender = given_held_q & (mask_q | {NUM_DECODERS{go & step_config}});

  always_comb begin
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      given_age[decoder] = given_seq_q[decoder] - head_q;
    end

    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      given_oldest[decoder] = contender[decoder];
      for (int other = 0; other < NUM_DECODERS; other++) begin
        if (other != decoder) begin
          given_oldest[decoder] = given_oldest[decoder]
                                & (~contender[other] | (given_age[decoder] < given_age[other]));
        end
      end
    end
  end

  // With two decoders enabled or fewer, a decoder that the window rule holds
  // back waits only for the other one, whose front end takes the header
  // itself once free, so the rule is off there. In the cycle in which a mask
  // is stored it is on, as the flag registered then is used under the new mask.
  logic [2:0] enabled_count;
  logic       window_rule_off;

  always_comb begin
    enabled_count = '0;
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      enabled_count = enabled_count + {2'b00, mask_q[decoder]};
    end
  end

  assign window_rule_off = (enabled_count <= 3'd2) & ~(go & step_config);

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_enable_q  <= 1'b1;
      drop_errors_q <= 1'b0;
      mask_q        <= PRESENT;
    end else if (go && step_config) begin
      crc_enable_q  <= config_word[0];
      drop_errors_q <= config_word[1];
      mask_q        <= config_mask;
    end
  end

  // ==========================================================================
  // Context state update
  // ==========================================================================

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    logic selected;

    assign selected = s2_valid_q & (s2_context_q == 2'(context_index));

    always_ff @(posedge clk) begin
      if (rst) begin
        mode_q[context_index]      <= MODE_HEADER;
        first_q[context_index]     <= 1'b1;
        collected_q[context_index] <= '0;
        offset_q[context_index]    <= '0;
        reported_q[context_index]  <= 1'b0;
      end else if (selected && go) begin
        if (page_end) begin
          mode_q[context_index]      <= MODE_HEADER;
          first_q[context_index]     <= 1'b1;
          collected_q[context_index] <= '0;
          offset_q[context_index]    <= '0;
          reported_q[context_index]  <= 1'b0;
        end else begin
          mode_q[context_index]      <= next_mode;
          first_q[context_index]     <= next_first;
          collected_q[context_index] <= next_collected;
          offset_q[context_index]    <= step_pop ? 5'd0 : s2_offset_q + step_consume;
          reported_q[context_index]  <= next_reported;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (selected && go) begin
        hold_q[context_index]      <= next_hold;
        remaining_q[context_index] <= next_remaining;
        if (step_dispatch) begin
          decoder_q[context_index] <= free_first;
        end
      end
    end

    // A context that waits for a decoder or a sequence number steps aside until one is free
    always_ff @(posedge clk) begin
      if (rst) begin
        blocked_q[context_index]      <= 1'b0;
        wait_decoder_q[context_index] <= 1'b0;
      end else if (selected && stall_allocation) begin
        blocked_q[context_index]      <= 1'b1;
        wait_decoder_q[context_index] <= step_dispatch;
      end else if (blocked_q[context_index]
                   && seq_available
                   && (wait_decoder_q[context_index] ? free_any : ~ferr_valid)) begin
        blocked_q[context_index] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Descriptor, row and error registers
  // ==========================================================================

  // Checks start once the reset has been held for six cycles, longer than a
  // random start can show it through the synchronizer and the reset stages.
  // The flags have no reset of their own and count as clear while unknown.
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;
  logic checks_off;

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

  // Valids are one-cycle pulses. A row goes out only against a credit for
  // one of the decoder's receive slots, which comes back once the row is
  // stored or dropped.
  for (genvar decoder = 0; decoder < NUM_DECODERS; decoder++) begin : g_decoder
    logic                dispatch_here;
    logic                row_here;
    logic [ROW_BITS-1:0] row_credits;
    logic                given_head;
    logic                given_left;
    logic                clear_q;
    logic [SEQ_BITS-1:0] clear_seq_q;

    assign dispatch_here          = go & step_dispatch & (free_first == DECODER_BITS'(decoder));
    assign row_here               = go & step_row & (s2_decoder_q == DECODER_BITS'(decoder));
    assign row_credit_ok[decoder] = row_credits != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        desc_valid[decoder]   <= 1'b0;
        desc_ready_q[decoder] <= 1'b0;
        desc_sent_q[decoder]  <= 1'b0;
        ib_wr_valid[decoder]  <= 1'b0;
        row_credits           <= ROW_BITS'(ROW_CREDITS);
      end else begin
        desc_valid[decoder]   <= dispatch_here;
        desc_ready_q[decoder] <= desc_ready[decoder];
        desc_sent_q[decoder]  <= desc_valid[decoder];
        ib_wr_valid[decoder]  <= row_here;
        if (ib_wr_credit[decoder]) begin
          row_credits <= row_credits - ROW_BITS'(row_here) + ROW_BITS'(1);
        end else begin
          row_credits <= row_credits - ROW_BITS'(row_here);
        end
      end
    end

    // Window of the last chunk given
    //
    // A chunk given to a decoder decodes behind the drain of the chunk that
    // its window still holds. The decoder is therefore taken only with its
    // window clear, or with the oldest chunk of the enabled held windows,
    // whose drain is released first. The reorder buffer's report is
    // registered once more here, and the flag seen by the dispatch lags by a
    // cycle, which only holds a decoder longer.
    assign given_head = given_seq_q[decoder] == head_q;
    assign given_left = (clear_q && (clear_seq_q == given_seq_q[decoder])) || (seq_release && given_head);

    always_ff @(posedge clk) begin
      if (rst) begin
        clear_q                <= 1'b0;
        given_held_q[decoder]  <= 1'b0;
        window_free_q[decoder] <= 1'b1;
      end else begin
        clear_q                <= window_clear[decoder];
        window_free_q[decoder] <= ~given_held_q[decoder] | given_oldest[decoder] | window_rule_off;
        if (dispatch_here) begin
          given_held_q[decoder] <= 1'b1;
        end else if (given_left) begin
          given_held_q[decoder] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      clear_seq_q <= window_clear_seq[decoder];
      if (dispatch_here) begin
        given_seq_q[decoder] <= seq_q;
      end
    end

    // Credit count within the receive slots
    assert property (@(posedge clk) disable iff (checks_off)
                     (row_credits <= ROW_BITS'(ROW_CREDITS)) && !(row_here && (row_credits == '0)))
      else $error("row credit count out of range");

    assert property (@(posedge clk) disable iff (checks_off)
                     !(ib_wr_credit[decoder] && !row_here && (row_credits == ROW_BITS'(ROW_CREDITS))))
      else $error("row credit returned beyond the receive slots");

    // No descriptor to a decoder whose ready has not yet shown the last one
    assert property (@(posedge clk) disable iff (checks_off)
                     !dispatch_here || (desc_ready_q[decoder] && !desc_sent_q[decoder] && !desc_valid[decoder]))
      else $error("descriptor sent while the previous one may still be held");

    // No chunk behind a window younger than another held window
    assert property (@(posedge clk) disable iff (checks_off)
                     !dispatch_here || !given_held_q[decoder] || given_oldest[decoder] || $past(window_rule_off))
      else $error("chunk dispatched behind a window that holds a younger chunk than another");
  end

  always_ff @(posedge clk) begin
    if (go && step_dispatch) begin
      desc_seq          <= seq_q;
      desc_tid          <= s2_context_q;
      desc_uncompressed <= type_uncompressed;
      desc_length       <= chunk_length[LENGTH_BITS-1:0];
      desc_offset       <= s2_offset_q + step_consume;
      desc_crc_enable   <= crc_enable_q;
      desc_drop_errors  <= drop_errors_q;
    end
    if (go && step_row) begin
      ib_wr_data      <= s2_data_q;
      ib_wr_bytes     <= row_bytes;
      ib_wr_truncated <= row_truncated;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ferr_valid <= 1'b0;
    end else if (go && step_error) begin
      ferr_valid <= 1'b1;
    end else if (ferr_ready) begin
      ferr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go && step_error) begin
      ferr_seq   <= seq_q;
      ferr_tid   <= s2_context_q;
      ferr_cause <= step_cause;
    end
  end

endmodule
