// ----------------------------------------------------------------------------
// dcmp_tag_frontend.sv  Input buffer, input window, tag loop, command issue
// ----------------------------------------------------------------------------

module dcmp_tag_frontend
  import dcmp_pkg::*;
#(
  parameter int CREDITS = 10
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic                   active,

  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [SEQ_BITS-1:0]    desc_seq,
  input  logic [1:0]             desc_tid,
  input  logic                   desc_uncompressed,
  input  logic [LENGTH_BITS-1:0] desc_length,
  input  logic [4:0]             desc_offset,
  input  logic                   desc_crc_enable,
  input  logic                   desc_drop_errors,

  input  logic                   ib_wr_valid,
  output logic                   ib_wr_ready,
  input  logic [255:0]           ib_wr_data,
  input  logic [5:0]             ib_wr_bytes,
  input  logic                   ib_wr_truncated,

  input  logic                   engine_ready_for_chunk,

  output logic                   cmd_valid,
  output command_t               cmd,
  input  logic                   credit_return
);

  // --------------------------------------------------------------------------
  // Types and sizes
  // --------------------------------------------------------------------------

  localparam int POSITION_BITS = LENGTH_BITS;
  localparam int ROW_BITS      = POSITION_BITS - 5;
  localparam int CREDIT_BITS   = $clog2(CREDITS + 1);

  // Bytes ahead of the input pointer that a cycle may touch
  localparam int LOOKAHEAD     = 40;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HEAD,
    STATE_TAGS,
    STATE_FINISH,
    STATE_FLUSH
  } state_t;

  localparam logic [1:0] TAG_NONE    = 2'd0;
  localparam logic [1:0] TAG_LITERAL = 2'd1;
  localparam logic [1:0] TAG_COPY    = 2'd2;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  state_t                    state;

  logic [SEQ_BITS-1:0]       chunk_seq;
  logic [1:0]                chunk_tid;
  logic                      chunk_uncompressed;
  logic                      chunk_crc_enable;
  logic                      chunk_drop_errors;
  logic [LENGTH_BITS-1:0]    chunk_length;
  logic [4:0]                chunk_offset;
  logic [LENGTH_BITS-1:0]    chunk_received;
  logic                      chunk_truncated;

  logic                      next_valid;
  logic [SEQ_BITS-1:0]       next_seq;
  logic [1:0]                next_tid;
  logic                      next_uncompressed;
  logic                      next_crc_enable;
  logic                      next_drop_errors;
  logic [LENGTH_BITS-1:0]    next_length;
  logic [4:0]                next_offset;
  logic [LENGTH_BITS-1:0]    next_received;
  logic                      next_truncated;

  logic [POSITION_BITS-1:0]  out_length;
  logic [POSITION_BITS-1:0]  out_position;
  logic [POSITION_BITS-1:0]  in_position;
  logic [POSITION_BITS-1:0]  tag_position;
  logic [POSITION_BITS-1:0]  remaining;
  logic [1:0]                tag_kind;
  logic [15:0]               copy_offset;
  logic [15:0]               copy_effective;
  logic [6:0]                copy_done;
  logic [2:0]                end_cause;

  logic [1023:0]             window;
  logic [3:0]                slot_valid;
  logic [ROW_BITS-1:0]       window_row;
  logic [ROW_BITS-1:0]       fetch_row;

  logic [6:0]                write_pointer;
  logic [6:0]                read_pointer;
  logic                      last_was_read;
  logic                      read_issued;
  logic                      read_returning;
  logic [1:0]                issued_slot;
  logic [1:0]                returning_slot;

  logic                      ram_ce;
  logic                      ram_we;
  logic [5:0]                ram_addr;
  logic [255:0]              ram_wdata;
  logic [255:0]              ram_rdata;

  logic [CREDIT_BITS-1:0]    credits;

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  dcmp_sram_64x256 u_input_buffer (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Descriptor and write side
  // --------------------------------------------------------------------------

  logic                   reading;
  logic                   discarding;
  logic                   ring_full;
  logic                   ring_empty;
  logic                   read_want;
  logic                   desc_fire;
  logic                   write_fire;
  logic                   write_to_next;
  logic                   write_store;
  logic                   read_grant;
  logic                   chunk_final;
  logic [ROW_BITS-1:0]    fetch_ahead;

  assign reading     = (state == STATE_HEAD) || (state == STATE_TAGS);
  assign discarding  = (state == STATE_FINISH) || (state == STATE_FLUSH);
  assign ring_full   = (write_pointer[6] != read_pointer[6]) && (write_pointer[5:0] == read_pointer[5:0]);
  assign ring_empty  = (write_pointer == read_pointer);
  assign fetch_ahead = fetch_row - window_row;
  assign read_want   = reading && !next_valid && !ring_empty && (fetch_ahead < ROW_BITS'(4));
  assign chunk_final = chunk_truncated || (chunk_received == chunk_length);

  assign desc_ready  = !next_valid
                    && ((state == STATE_IDLE)
                     || (chunk_final && ring_empty && engine_ready_for_chunk));
  assign desc_fire   = desc_valid && desc_ready;

  // A waiting read and a waiting write take the port in turn
  assign ib_wr_ready   = !ring_full && !(read_want && !last_was_read);
  assign write_fire    = ib_wr_valid && ib_wr_ready;
  assign write_to_next = desc_fire || next_valid;
  assign write_store   = write_fire && (ib_wr_bytes != 6'd0) && (write_to_next || reading);
  assign read_grant    = read_want && !write_store;

  logic                   next_truncated_d;
  logic [LENGTH_BITS-1:0] next_received_d;

  always_comb begin
    next_received_d  = desc_fire ? '0 : next_received;
    next_truncated_d = desc_fire ? 1'b0 : next_truncated;
    if (write_fire && write_to_next) begin
      next_received_d  = next_received_d + LENGTH_BITS'(ib_wr_bytes);
      next_truncated_d = next_truncated_d || ib_wr_truncated;
    end
  end

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  logic [2:0]               lead_rows;
  logic [POSITION_BITS:0]   window_end;
  logic [POSITION_BITS:0]   received_end;
  logic [POSITION_BITS:0]   available_end;
  logic                     window_ready;
  logic [2:0]               run_cause;
  logic                     can_issue;

  always_comb begin
    lead_rows = 3'd0;
    if (slot_valid[window_row[1:0]]) begin
      lead_rows = 3'd1;
      if (slot_valid[window_row[1:0] + 2'd1]) begin
        lead_rows = 3'd2;
        if (slot_valid[window_row[1:0] + 2'd2]) begin
          lead_rows = 3'd3;
          if (slot_valid[window_row[1:0] + 2'd3]) begin
            lead_rows = 3'd4;
          end
        end
      end
    end
  end

  assign window_end    = {1'b0, window_row, 5'd0} + (POSITION_BITS + 1)'({lead_rows, 5'd0});
  assign received_end  = {1'b0, chunk_received} + (POSITION_BITS + 1)'(chunk_offset);
  assign available_end = (window_end < received_end) ? window_end : received_end;
  assign window_ready  = (available_end >= {1'b0, in_position} + (POSITION_BITS + 1)'(LOOKAHEAD))
                      || (chunk_final && ((window_end >= received_end) || (received_end <= {1'b0, in_position})));
  assign run_cause     = chunk_truncated ? CAUSE_TRUNCATED : CAUSE_DECODE;
  assign can_issue     = (credits != '0);

  // --------------------------------------------------------------------------
  // Byte selects
  // --------------------------------------------------------------------------

  logic [2047:0]  window_twice;
  logic [39:0]    tag_span;
  logic [167:0]   data_span;
  logic [6:0]     data_rotate;
  logic [7:0]     tag_byte [5];
  logic [7:0]     data_byte [21];

  assign window_twice = {window, window};

  // The tag loop: tag_position selects five bytes of the window ring
  assign tag_span = 40'(window_twice >> {tag_position[6:0], 3'd0});

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      tag_byte[k] = tag_span[8 * k +: 8];
    end
    for (int k = 0; k < 21; k++) begin
      data_byte[k] = data_span[8 * k +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Chunk header
  // --------------------------------------------------------------------------

  logic [31:0]              stored_crc;
  logic [20:0]              preamble_value;
  logic [2:0]               preamble_bytes;
  logic                     head_missing;
  logic                     head_fault;
  logic [2:0]               head_cause;
  logic [POSITION_BITS:0]   head_room;
  logic [POSITION_BITS-1:0] head_out_length;

  assign stored_crc = {data_byte[3], data_byte[2], data_byte[1], data_byte[0]};
  assign head_room  = received_end - {1'b0, in_position};

  always_comb begin
    if (!data_byte[4][7]) begin
      preamble_bytes = 3'd1;
      preamble_value = {14'd0, data_byte[4][6:0]};
    end else if (!data_byte[5][7]) begin
      preamble_bytes = 3'd2;
      preamble_value = {7'd0, data_byte[5][6:0], data_byte[4][6:0]};
    end else begin
      preamble_bytes = 3'd3;
      preamble_value = {data_byte[6][6:0], data_byte[5][6:0], data_byte[4][6:0]};
    end

    if (chunk_uncompressed) begin
      head_missing = chunk_final && (head_room < 18'd4);
    end else begin
      head_missing = chunk_final && (head_room < 18'd4 + 18'(preamble_bytes));
    end

    head_fault = head_missing;
    if (!chunk_uncompressed && data_byte[4][7] && data_byte[5][7] && data_byte[6][7]) begin
      head_fault = 1'b1;
    end
    if (!chunk_uncompressed && (preamble_value > 21'd65536)) begin
      head_fault = 1'b1;
    end
    head_cause = head_missing ? run_cause : CAUSE_DECODE;

    if (head_fault) begin
      head_out_length = '0;
    end else if (chunk_uncompressed) begin
      head_out_length = chunk_length - POSITION_BITS'(4);
    end else begin
      head_out_length = preamble_value[POSITION_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Tag decode
  // --------------------------------------------------------------------------

  logic                     new_literal;
  logic [2:0]               new_header;
  logic [31:0]              literal_minus_one;
  logic                     literal_big;
  logic [POSITION_BITS-1:0] literal_length;
  logic [6:0]               copy_length;
  logic [15:0]              new_offset;
  logic                     new_offset_high;
  logic [5:0]               literal_code;

  always_comb begin
    literal_code      = tag_byte[0][7:2];
    new_literal       = (tag_byte[0][1:0] == 2'd0);
    new_offset_high   = 1'b0;
    literal_minus_one = {26'd0, literal_code};
    new_header        = 3'd1;
    if (literal_code == 6'd60) begin
      literal_minus_one = {24'd0, tag_byte[1]};
      new_header        = 3'd2;
    end
    if (literal_code == 6'd61) begin
      literal_minus_one = {16'd0, tag_byte[2], tag_byte[1]};
      new_header        = 3'd3;
    end
    if (literal_code == 6'd62) begin
      literal_minus_one = {8'd0, tag_byte[3], tag_byte[2], tag_byte[1]};
      new_header        = 3'd4;
    end
    if (literal_code == 6'd63) begin
      literal_minus_one = {tag_byte[4], tag_byte[3], tag_byte[2], tag_byte[1]};
      new_header        = 3'd5;
    end
    literal_big    = (literal_minus_one[31:16] != 16'd0);
    literal_length = POSITION_BITS'(literal_minus_one[15:0]) + POSITION_BITS'(1);

    case (tag_byte[0][1:0])
      2'd1: begin
        copy_length = 7'(tag_byte[0][4:2]) + 7'd4;
        new_offset  = {5'd0, tag_byte[0][7:5], tag_byte[1]};
      end
      2'd2: begin
        copy_length = 7'(tag_byte[0][7:2]) + 7'd1;
        new_offset  = {tag_byte[2], tag_byte[1]};
      end
      default: begin
        copy_length     = 7'(tag_byte[0][7:2]) + 7'd1;
        new_offset      = {tag_byte[2], tag_byte[1]};
        new_offset_high = (tag_byte[0][1:0] == 2'd3) && ({tag_byte[4], tag_byte[3]} != 16'd0);
      end
    endcase

    if (!new_literal) begin
      new_header = (tag_byte[0][1:0] == 2'd1) ? 3'd2 : ((tag_byte[0][1:0] == 2'd2) ? 3'd3 : 3'd5);
    end
  end

  // --------------------------------------------------------------------------
  // Segments of the next command
  // --------------------------------------------------------------------------

  logic [3:0]               lane;
  logic [4:0]               room;
  logic                     continuing;
  logic [4:0]               first_count;
  logic                     first_ends;
  logic [4:0]               split;
  logic                     start_new;
  logic [4:0]               first_new;
  logic [4:0]               room_new;
  logic                     first_fault;
  logic [POSITION_BITS:0]   tag_room;
  logic                     at_end;
  logic                     header_fault;
  logic [4:0]               new_count;
  logic                     literal_fault;
  logic [POSITION_BITS-1:0] out_room;
  logic                     overflow;
  logic                     bad_offset;
  logic                     defer;
  logic                     new_fault;
  logic [2:0]               new_cause;
  logic [POSITION_BITS-1:0] new_length;
  logic [6:0]               defer_limit;
  logic [POSITION_BITS-1:0] out_base;

  assign lane       = out_position[3:0];
  assign room       = 5'd16 - 5'(lane);
  assign continuing = (tag_kind != TAG_NONE);
  assign tag_room   = received_end - {1'b0, tag_position};

  always_comb begin
    first_count = room;
    if (remaining < POSITION_BITS'(room)) begin
      first_count = remaining[4:0];
    end
    if ((tag_kind == TAG_COPY) && (copy_effective < 16'(first_count))) begin
      first_count = copy_effective[4:0];
    end
    first_ends  = continuing && (POSITION_BITS'(first_count) == remaining);
    split       = continuing ? 5'(lane) + first_count : 5'(lane);
    start_new   = !continuing || (first_ends && (split != 5'd16));
    first_new   = split;
    room_new    = 5'd16 - first_new;
    first_fault = continuing && (tag_kind == TAG_LITERAL) && chunk_final
               && ({1'b0, in_position} + (POSITION_BITS + 1)'(first_count) > received_end);
  end

  // Output produced before the new tag
  assign out_base = out_position + POSITION_BITS'(split) - POSITION_BITS'(lane);
  assign out_room = out_length - out_base;

  assign data_rotate = (tag_kind == TAG_COPY) ? (in_position[6:0] - 7'(split))
                                              : (in_position[6:0] - 7'(lane));
  assign data_span   = 168'(window_twice >> {data_rotate, 3'd0});

  always_comb begin
    new_length = new_literal ? literal_length : POSITION_BITS'(copy_length);

    new_count = room_new;
    if (new_length < POSITION_BITS'(room_new)) begin
      new_count = new_length[4:0];
    end
    if (!new_literal && (new_offset < 16'(new_count))) begin
      new_count = new_offset[4:0];
    end

    at_end        = chunk_final && $signed(tag_room) <= 0;
    header_fault  = chunk_final && $signed(tag_room) < $signed({15'd0, new_header});
    literal_fault = chunk_final && $signed(tag_room) < $signed(18'(new_header) + 18'(new_count));

    if (new_literal) begin
      overflow = literal_big || (literal_length > out_room);
    end else begin
      overflow = (POSITION_BITS'(copy_length) > out_room);
    end
    bad_offset = !new_literal
              && (new_offset_high || (new_offset == 16'd0) || (POSITION_BITS'(new_offset) > out_base));

    // A second copy segment must read only bytes before the command
    defer_limit = 7'(first_count) + copy_length;
    if (defer_limit > 7'(room)) begin
      defer_limit = 7'(room);
    end
    defer = continuing && !new_literal && (new_offset < 16'(defer_limit));

    new_fault = header_fault || overflow || bad_offset || (new_literal && literal_fault);

    if (at_end && (out_base == out_length) && !chunk_truncated) begin
      new_cause = CAUSE_NONE;
    end else if (header_fault) begin
      new_cause = run_cause;
    end else if (overflow || bad_offset) begin
      new_cause = CAUSE_DECODE;
    end else begin
      new_cause = run_cause;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle decision
  // --------------------------------------------------------------------------

  logic     step;
  logic     emit;
  logic     apply_new;
  command_t command_d;
  start_t   start_word;
  end_t     end_word;
  state_t   state_d;

  always_comb begin
    start_word              = '0;
    start_word.kind         = KIND_START;
    start_word.seq          = chunk_seq;
    start_word.tid          = chunk_tid;
    start_word.out_length   = head_out_length;
    start_word.crc_enable   = chunk_crc_enable;
    start_word.drop_errors  = chunk_drop_errors;
    start_word.uncompressed = chunk_uncompressed;
    start_word.stored_crc   = stored_crc;
  end

  always_comb begin
    step      = 1'b0;
    emit      = 1'b0;
    apply_new = 1'b0;
    state_d   = state;
    end_word  = '0;
    end_word.kind = KIND_END;

    command_d            = '0;
    command_d.kind       = KIND_DATA;
    command_d.half_row   = out_position[15:4];
    command_d.first_lane = lane;
    command_d.split_lane = split;
    command_d.end_lane   = split;
    command_d.copy1      = (tag_kind == TAG_COPY);
    command_d.offset1    = copy_effective;
    for (int j = 0; j < 16; j++) begin
      if (continuing && (tag_kind == TAG_LITERAL) && (5'(j) < split)) begin
        command_d.data[8 * j +: 8] = data_byte[j];
      end else begin
        command_d.data[8 * j +: 8] = data_byte[j + int'(new_header)];
      end
    end

    case (state)
      STATE_IDLE: begin
        if (next_valid) begin
          state_d = STATE_HEAD;
        end
      end

      STATE_HEAD: begin
        if (window_ready && can_issue) begin
          emit      = 1'b1;
          command_d = command_t'(start_word);
          state_d   = head_fault ? STATE_FINISH : STATE_TAGS;
        end
      end

      STATE_TAGS: begin
        if (window_ready && can_issue) begin
          emit = 1'b1;
          if (first_fault) begin
            end_word.cause = run_cause;
            command_d      = command_t'(end_word);
            state_d        = STATE_FLUSH;
          end else if (start_new && (new_fault || at_end)) begin
            if (continuing) begin
              step    = 1'b1;
              state_d = STATE_FINISH;
            end else begin
              end_word.cause = new_cause;
              command_d      = command_t'(end_word);
              state_d        = STATE_FLUSH;
            end
          end else begin
            step      = 1'b1;
            apply_new = start_new && !defer;
          end

          if (apply_new) begin
            if (continuing) begin
              command_d.end_lane = split + new_count;
              command_d.copy2    = !new_literal;
              command_d.offset2  = new_offset;
            end else begin
              command_d.split_lane = split + new_count;
              command_d.end_lane   = split + new_count;
              command_d.copy1      = !new_literal;
              command_d.offset1    = new_offset;
            end
          end
        end
      end

      STATE_FINISH: begin
        if (can_issue) begin
          emit           = 1'b1;
          end_word.cause = end_cause;
          command_d      = command_t'(end_word);
          state_d        = STATE_FLUSH;
        end
      end

      STATE_FLUSH: begin
        if (chunk_final) begin
          state_d = STATE_IDLE;
        end
      end

      default: begin
        state_d = STATE_IDLE;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic [16:0] doubled_effective;
  logic [16:0] copy_reach;

  assign doubled_effective = {copy_effective, 1'b0};
  assign copy_reach        = 17'(copy_done) + 17'(first_count) + 17'(copy_offset);

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= STATE_IDLE;
      next_valid     <= 1'b0;
      tag_kind       <= TAG_NONE;
      credits        <= CREDIT_BITS'(CREDITS);
      cmd_valid      <= 1'b0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      last_was_read  <= 1'b0;
      read_issued    <= 1'b0;
      read_returning <= 1'b0;
      slot_valid     <= '0;
      ram_ce         <= 1'b0;
      ram_we         <= 1'b0;
      chunk_received <= '0;
      chunk_truncated <= 1'b0;
      chunk_length   <= '0;
    end else begin
      state     <= state_d;
      cmd_valid <= emit;
      credits   <= credits - CREDIT_BITS'(emit) + CREDIT_BITS'(credit_return);

      // descriptors
      if (desc_fire) begin
        next_valid <= 1'b1;
      end else if ((state == STATE_IDLE) && next_valid) begin
        next_valid <= 1'b0;
      end
      next_received  <= next_received_d;
      next_truncated <= next_truncated_d;

      if ((state == STATE_IDLE) && next_valid) begin
        chunk_length    <= next_length;
        chunk_received  <= next_received_d;
        chunk_truncated <= next_truncated_d;
      end else if (write_fire && !write_to_next) begin
        chunk_received  <= chunk_received + LENGTH_BITS'(ib_wr_bytes);
        chunk_truncated <= chunk_truncated || ib_wr_truncated;
      end

      // ring pointers and port
      ram_ce <= write_store || read_grant;
      ram_we <= write_store;
      if (write_store) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (discarding && !next_valid) begin
        read_pointer <= write_pointer;
      end else if (read_grant) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (read_grant) begin
        last_was_read <= 1'b1;
      end else if (write_store) begin
        last_was_read <= 1'b0;
      end
      read_issued    <= read_grant;
      read_returning <= read_issued && reading;

      // window slots
      if ((state == STATE_IDLE) && next_valid) begin
        slot_valid <= '0;
      end else begin
        if ((state == STATE_TAGS) && (in_position[POSITION_BITS-1:5] != window_row)) begin
          slot_valid[window_row[1:0]] <= 1'b0;
        end
        if (read_returning && reading) begin
          slot_valid[returning_slot] <= 1'b1;
        end
      end

      // tag state
      if ((state == STATE_IDLE) && next_valid) begin
        tag_kind <= TAG_NONE;
      end else if ((state == STATE_HEAD) && emit) begin
        tag_kind <= (chunk_uncompressed && !head_fault) ? TAG_LITERAL : TAG_NONE;
      end else if (step) begin
        if (apply_new) begin
          tag_kind <= (new_length == POSITION_BITS'(new_count)) ? TAG_NONE
                    : (new_literal ? TAG_LITERAL : TAG_COPY);
        end else if (first_ends || !continuing) begin
          tag_kind <= TAG_NONE;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (emit) begin
      cmd <= command_d;
    end

    if (desc_fire) begin
      next_seq          <= desc_seq;
      next_tid          <= desc_tid;
      next_uncompressed <= desc_uncompressed;
      next_length       <= desc_length;
      next_offset       <= desc_offset;
      next_crc_enable   <= desc_crc_enable;
      next_drop_errors  <= desc_drop_errors;
    end

    if ((state == STATE_IDLE) && next_valid) begin
      chunk_seq          <= next_seq;
      chunk_tid          <= next_tid;
      chunk_uncompressed <= next_uncompressed;
      chunk_offset       <= next_offset;
      chunk_crc_enable   <= next_crc_enable;
      chunk_drop_errors  <= next_drop_errors;
      window_row         <= '0;
      fetch_row          <= '0;
      in_position        <= POSITION_BITS'(next_offset);
      out_position       <= '0;
    end else begin
      if ((state == STATE_TAGS) && (in_position[POSITION_BITS-1:5] != window_row)) begin
        window_row <= window_row + ROW_BITS'(1);
      end
      if (read_grant) begin
        fetch_row <= fetch_row + ROW_BITS'(1);
      end
    end

    // macro inputs
    if (write_store) begin
      ram_addr  <= write_pointer[5:0];
      ram_wdata <= ib_wr_data;
    end else if (read_grant) begin
      ram_addr  <= read_pointer[5:0];
    end
    if (read_grant) begin
      issued_slot <= fetch_row[1:0];
    end
    returning_slot <= issued_slot;
    if (read_returning && reading) begin
      window[256 * returning_slot +: 256] <= ram_rdata;
    end

    // chunk header
    if ((state == STATE_HEAD) && emit) begin
      out_length   <= head_out_length;
      out_position <= '0;
      end_cause    <= head_cause;
      if (chunk_uncompressed) begin
        in_position  <= in_position + POSITION_BITS'(4);
        tag_position <= in_position + chunk_length;
        remaining    <= chunk_length - POSITION_BITS'(4);
      end else begin
        in_position  <= in_position + POSITION_BITS'(4) + POSITION_BITS'(preamble_bytes);
        tag_position <= in_position + POSITION_BITS'(4) + POSITION_BITS'(preamble_bytes);
      end
    end

    // tags
    if (step) begin
      end_cause <= new_cause;
      if (apply_new) begin
        out_position <= out_position + POSITION_BITS'(split) - POSITION_BITS'(lane)
                      + POSITION_BITS'(new_count);
        remaining    <= new_length - POSITION_BITS'(new_count);
        if (new_literal) begin
          in_position  <= tag_position + POSITION_BITS'(new_header) + POSITION_BITS'(new_count);
          tag_position <= tag_position + POSITION_BITS'(new_header) + literal_length;
        end else begin
          in_position    <= tag_position + POSITION_BITS'(new_header);
          tag_position   <= tag_position + POSITION_BITS'(new_header);
          copy_offset    <= new_offset;
          copy_done      <= 7'(new_count);
          copy_effective <= (16'(new_count) == new_offset) ? {new_offset[14:0], 1'b0} : new_offset;
        end
      end else begin
        out_position <= out_position + POSITION_BITS'(first_count);
        remaining    <= remaining - POSITION_BITS'(first_count);
        if (tag_kind == TAG_LITERAL) begin
          in_position <= in_position + POSITION_BITS'(first_count);
        end
        if (tag_kind == TAG_COPY) begin
          copy_done <= copy_done + 7'(first_count);
          if (doubled_effective <= copy_reach) begin
            copy_effective <= doubled_effective[15:0];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign active = (state != STATE_IDLE)
               || next_valid
               || cmd_valid
               || ram_ce
               || read_issued
               || read_returning
               || (credits != CREDIT_BITS'(CREDITS));

endmodule
