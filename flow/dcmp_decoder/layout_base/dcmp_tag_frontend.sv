// ----------------------------------------------------------------------------
// dcmp_tag_frontend.sv  Input buffer, input window, tag loop, command issue
// ----------------------------------------------------------------------------

module dcmp_tag_frontend
  import dcmp_pkg::*;
#(
  parameter int CREDITS = 10
) (
  input  logic                   clk,
  input  logic                   receive_clk,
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
  input  logic [255:0]           ib_wr_data,
  input  logic [5:0]             ib_wr_bytes,
  input  logic                   ib_wr_truncated,
  output logic                   ib_wr_credit,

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

  // Decoded tag, as the tag loop hands it to the command builder
  typedef struct packed {
    logic                     stop;
    logic                     missing;
    logic                     literal;
    logic                     bad;
    logic [2:0]               header;
    logic [POSITION_BITS-1:0] length;
    logic [15:0]              offset;
    logic [POSITION_BITS-1:0] data_position;
    logic [POSITION_BITS-1:0] out_before;
  } tag_entry_t;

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
  logic [6:0]                span_start;
  logic [POSITION_BITS-1:0]  remaining;
  logic [1:0]                tag_kind;
  logic [15:0]               copy_offset;
  logic [15:0]               copy_effective;
  logic [6:0]                copy_done;
  logic [2:0]                end_cause;

  logic                      tag_running;
  logic [POSITION_BITS-1:0]  tag_position;
  logic [POSITION_BITS-1:0]  out_total;
  logic [1:0]                queue_count;
  tag_entry_t                queue [2];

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
  logic                      row_fresh;
  logic                      row_held;
  logic [255:0]              row_data;
  logic                      spare_valid;
  logic [255:0]              spare_data;
  logic [1:0]                credits_owed;
  logic [5:0]                row_bytes;
  logic                      row_truncated;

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
  logic                   dropping;
  logic                   ring_full;
  logic                   ring_empty;
  logic                   read_want;
  logic                   write_fire;
  logic                   write_keep;
  logic                   write_request;
  logic                   write_store;
  logic                   read_grant;
  logic                   chunk_final;
  logic                   chunk_switch;
  logic [ROW_BITS-1:0]    fetch_ahead;

  assign reading      = (state == STATE_HEAD) || (state == STATE_TAGS);
  assign discarding   = (state == STATE_FINISH) || (state == STATE_FLUSH);
  assign dropping     = discarding && !next_valid;
  assign chunk_switch = (state == STATE_IDLE) && next_valid;
  assign ring_full    = (write_pointer[6] != read_pointer[6]) && (write_pointer[5:0] == read_pointer[5:0]);
  assign ring_empty   = (write_pointer == read_pointer);
  assign fetch_ahead  = fetch_row - window_row;
  assign read_want    = reading && !next_valid && !ring_empty && (fetch_ahead < ROW_BITS'(4));
  assign chunk_final  = chunk_truncated || (chunk_received == chunk_length);

  // A row arrives in the receive register and is counted in its first cycle
  // there. While the port is busy it waits in the spare register, or behind
  // it in the receive register. These are the two slots behind the parser's
  // credits, and a row's credit returns once it is stored or dropped.
  assign write_fire    = row_fresh;
  assign write_keep    = row_fresh && (row_bytes != 6'd0) && (next_valid || reading);
  assign write_request = (spare_valid || row_held) ? !dropping : write_keep;

  // A waiting read and a waiting write take the port in turn
  assign write_store   = write_request && !ring_full && !(read_want && !last_was_read);
  assign read_grant    = read_want && !write_store;

  logic                   next_truncated_d;
  logic [LENGTH_BITS-1:0] next_received_d;
  logic                   next_valid_d;
  logic                   row_held_d;
  logic                   spare_valid_d;
  logic                   spare_load;
  logic [1:0]             rows_leaving;
  logic [2:0]             credits_due;
  logic [6:0]             write_pointer_d;
  logic [6:0]             read_pointer_d;
  logic                   idle_d;

  always_comb begin
    // The next chunk's rows are counted from zero while next_valid is high. A
    // descriptor comes only while it is low, and its rows only after it.
    next_received_d  = '0;
    next_truncated_d = 1'b0;
    if (next_valid) begin
      next_received_d  = next_received;
      next_truncated_d = next_truncated;
      if (write_fire) begin
        next_received_d  = next_received + LENGTH_BITS'(row_bytes);
        next_truncated_d = next_truncated || row_truncated;
      end
    end

    next_valid_d = next_valid;
    if (desc_valid) begin
      next_valid_d = 1'b1;
    end else if (chunk_switch) begin
      next_valid_d = 1'b0;
    end

    // Rows are stored in the order they came, the spare register's first. A
    // row left waiting while dropping belongs to the old chunk.
    spare_load = 1'b0;
    if (dropping) begin
      spare_valid_d = 1'b0;
      row_held_d    = 1'b0;
    end else if (spare_valid) begin
      spare_valid_d = !write_store || row_held || write_keep;
      spare_load    = write_store && (row_held || write_keep);
      row_held_d    = !write_store && (row_held || write_keep);
    end else begin
      spare_valid_d = write_keep && !write_store;
      spare_load    = write_keep && !write_store;
      row_held_d    = 1'b0;
    end

    // Two rows can leave in one cycle, so credits may be owed for a cycle
    rows_leaving = 2'(write_store) + 2'(row_fresh && !write_keep);
    if (dropping) begin
      rows_leaving = rows_leaving + 2'(spare_valid) + 2'(row_held);
    end
    credits_due = 3'(credits_owed) + 3'(rows_leaving);

    write_pointer_d = write_pointer + 7'(write_store);
    read_pointer_d  = dropping ? write_pointer : read_pointer + 7'(read_grant);

    // The decoder takes the next descriptor once its chunk has all its input,
    // and from then on until a descriptor comes, so the ready falls only
    // behind a descriptor
    idle_d = ((state == STATE_IDLE) && !next_valid) || ((state == STATE_FLUSH) && chunk_final);
  end

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  logic [2:0]               lead_rows;
  logic [POSITION_BITS:0]   window_end;
  logic [POSITION_BITS:0]   received_end;
  logic [POSITION_BITS:0]   available_end;
  logic                     window_ready;
  logic                     tag_ready;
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
  assign tag_ready     = (available_end >= {1'b0, tag_position} + (POSITION_BITS + 1)'(5))
                      || (chunk_final && ((window_end >= received_end) || (received_end <= {1'b0, tag_position})));
  assign run_cause     = chunk_truncated ? CAUSE_TRUNCATED : CAUSE_DECODE;
  assign can_issue     = (credits != '0);

  // --------------------------------------------------------------------------
  // Byte selects
  // --------------------------------------------------------------------------

  logic [2047:0]  window_twice;
  logic [39:0]    tag_span;
  logic [295:0]   data_span;
  logic [6:0]     data_rotate;
  logic [7:0]     tag_byte [5];
  logic [7:0]     data_byte [21];
  logic [7:0]     span_byte [37];

  assign window_twice = {window, window};

  // The tag loop: tag_position selects five bytes of the window ring
  assign tag_span = 40'(window_twice >> {tag_position[6:0], 3'd0});

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      tag_byte[k] = tag_span[8 * k +: 8];
    end
    for (int k = 0; k < 37; k++) begin
      span_byte[k] = data_span[8 * k +: 8];
    end
    for (int k = 0; k < 21; k++) begin
      data_byte[k] = span_byte[k + 16];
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
  // Tag loop
  // --------------------------------------------------------------------------

  logic                     tag_literal;
  logic [2:0]               tag_header;
  logic [31:0]              literal_minus_one;
  logic                     literal_big;
  logic [POSITION_BITS-1:0] literal_length;
  logic [6:0]               copy_length;
  logic [15:0]              tag_offset;
  logic                     tag_offset_high;
  logic [5:0]               literal_code;
  logic [POSITION_BITS:0]   tag_room;
  logic                     tag_stop;
  logic                     tag_missing;
  logic                     push;
  tag_entry_t               entry;

  always_comb begin
    literal_code      = tag_byte[0][7:2];
    tag_literal       = (tag_byte[0][1:0] == 2'd0);
    tag_offset_high   = 1'b0;
    literal_minus_one = {26'd0, literal_code};
    tag_header        = 3'd1;
    if (literal_code == 6'd60) begin
      literal_minus_one = {24'd0, tag_byte[1]};
      tag_header        = 3'd2;
    end
    if (literal_code == 6'd61) begin
      literal_minus_one = {16'd0, tag_byte[2], tag_byte[1]};
      tag_header        = 3'd3;
    end
    if (literal_code == 6'd62) begin
      literal_minus_one = {8'd0, tag_byte[3], tag_byte[2], tag_byte[1]};
      tag_header        = 3'd4;
    end
    if (literal_code == 6'd63) begin
      literal_minus_one = {tag_byte[4], tag_byte[3], tag_byte[2], tag_byte[1]};
      tag_header        = 3'd5;
    end
    literal_big    = (literal_minus_one[31:16] != 16'd0);
    literal_length = POSITION_BITS'(literal_minus_one[15:0]) + POSITION_BITS'(1);

    case (tag_byte[0][1:0])
      2'd1: begin
        copy_length = 7'(tag_byte[0][4:2]) + 7'd4;
        tag_offset  = {5'd0, tag_byte[0][7:5], tag_byte[1]};
      end
      2'd2: begin
        copy_length = 7'(tag_byte[0][7:2]) + 7'd1;
        tag_offset  = {tag_byte[2], tag_byte[1]};
      end
      default: begin
        copy_length     = 7'(tag_byte[0][7:2]) + 7'd1;
        tag_offset      = {tag_byte[2], tag_byte[1]};
        tag_offset_high = (tag_byte[0][1:0] == 2'd3) && ({tag_byte[4], tag_byte[3]} != 16'd0);
      end
    endcase

    if (!tag_literal) begin
      tag_header = (tag_byte[0][1:0] == 2'd1) ? 3'd2 : ((tag_byte[0][1:0] == 2'd2) ? 3'd3 : 3'd5);
    end
  end

  // Header and literal bytes of the tag, formed without a carry chain
  logic [POSITION_BITS-1:0] tag_advance;

  always_comb begin
    case (tag_byte[0][1:0])
      2'd0: begin
        case (literal_code)
          6'd60:   tag_advance = POSITION_BITS'(tag_byte[1]) + POSITION_BITS'(3);
          6'd61:   tag_advance = POSITION_BITS'({tag_byte[2], tag_byte[1]}) + POSITION_BITS'(4);
          6'd62:   tag_advance = POSITION_BITS'({tag_byte[2], tag_byte[1]}) + POSITION_BITS'(5);
          6'd63:   tag_advance = POSITION_BITS'({tag_byte[2], tag_byte[1]}) + POSITION_BITS'(6);
          default: tag_advance = POSITION_BITS'(literal_code) + POSITION_BITS'(2);
        endcase
      end
      2'd1:    tag_advance = POSITION_BITS'(2);
      2'd2:    tag_advance = POSITION_BITS'(3);
      default: tag_advance = POSITION_BITS'(5);
    endcase
  end

  // A tag byte at or past the end of the chunk ends the loop
  assign tag_room    = received_end - {1'b0, tag_position};
  assign tag_stop    = chunk_final && ($signed(tag_room) <= 0);
  assign tag_missing = chunk_final && ($signed(tag_room) < $signed({15'd0, tag_header}));
  assign push        = tag_running && (queue_count != 2'd2) && tag_ready;

  always_comb begin
    entry               = '0;
    entry.stop          = tag_stop;
    entry.missing       = tag_missing;
    entry.literal       = tag_literal;
    entry.bad           = tag_literal ? literal_big : (tag_offset_high || (tag_offset == 16'd0));
    entry.header        = tag_header;
    entry.length        = tag_literal ? literal_length : POSITION_BITS'(copy_length);
    entry.offset        = tag_offset;
    entry.data_position = tag_position + POSITION_BITS'(tag_header);
    entry.out_before    = out_total;
  end

  // --------------------------------------------------------------------------
  // Segments of the next command
  // --------------------------------------------------------------------------

  tag_entry_t               head;
  logic                     head_valid;
  logic                     new_literal;
  logic [2:0]               new_header;
  logic [POSITION_BITS-1:0] new_length;
  logic [15:0]              new_offset;

  assign head        = queue[0];
  assign head_valid  = (queue_count != 2'd0);
  assign new_literal = head.literal;
  assign new_header  = head.header;
  assign new_length  = head.length;
  assign new_offset  = head.offset;

  logic [3:0]               lane;
  logic [4:0]               room;
  logic                     continuing;
  logic [4:0]               first_count;
  logic                     first_ends;
  logic [4:0]               split;
  logic                     start_new;
  logic [4:0]               room_new;
  logic                     first_fault;
  logic                     at_end;
  logic                     header_fault;
  logic [4:0]               new_count;
  logic                     literal_fault;
  logic [POSITION_BITS:0]   in_room;
  logic [POSITION_BITS:0]   data_room;
  logic [POSITION_BITS:0]   out_room;
  logic                     overflow;
  logic                     bad_offset;
  logic                     defer;
  logic                     new_fault;
  logic [2:0]               new_cause;
  logic [6:0]               defer_limit;
  logic [4:0]               new_end;

  assign lane       = out_position[3:0];
  assign room       = 5'd16 - 5'(lane);
  assign continuing = (tag_kind != TAG_NONE);

  // Input and output room, from registers only
  assign in_room    = received_end - {1'b0, in_position};
  assign data_room  = received_end - {1'b0, head.data_position};
  assign out_room   = {1'b0, out_length} - {1'b0, head.out_before};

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
    room_new    = 5'd16 - split;
    first_fault = continuing && (tag_kind == TAG_LITERAL) && chunk_final
               && ($signed(in_room) < $signed({13'd0, first_count}));
  end

  // The span starts 16 bytes before the current input byte, so that the rotate
  // does not wait for the first segment's count. Its start is kept in a
  // register beside in_position and out_position, because the subtraction
  // ahead of the 1024-bit rotate was on the longest path into the command.
  assign data_rotate = span_start;
  assign data_span   = 296'(window_twice >> {data_rotate, 3'd0});

  // New literal bytes at lane j, the input stepping back over a copy segment
  logic [5:0] literal_shift;
  logic [7:0] literal_byte [16];

  assign literal_shift = 6'(new_header) + 6'd16 - ((tag_kind == TAG_COPY) ? 6'(first_count) : 6'd0);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      literal_byte[j] = span_byte[j + int'(literal_shift)];
    end
  end

  assign new_end = split + new_count;

  always_comb begin
    new_count = room_new;
    if (new_length < POSITION_BITS'(room_new)) begin
      new_count = new_length[4:0];
    end
    if (!new_literal && (new_offset < 16'(new_count))) begin
      new_count = new_offset[4:0];
    end

    at_end        = head.stop;
    header_fault  = head.missing;
    literal_fault = chunk_final && ($signed(data_room) < $signed({13'd0, new_count}));
    overflow      = head.literal ? head.bad || ({1'b0, new_length} > out_room)
                                 : ({1'b0, new_length} > out_room);
    bad_offset    = !new_literal && (head.bad || (POSITION_BITS'(new_offset) > head.out_before));

    // A second copy segment must read only bytes before the command
    defer_limit = 7'(first_count) + 7'(new_length);
    if (defer_limit > 7'(room)) begin
      defer_limit = 7'(room);
    end
    defer = continuing && !new_literal && (new_offset < 16'(defer_limit));

    new_fault = header_fault || overflow || bad_offset || (new_literal && literal_fault);

    if (at_end && (head.out_before == out_length) && !chunk_truncated) begin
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
  logic     pop;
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
        command_d.data[8 * j +: 8] = literal_byte[j];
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

      // Without a decoded tag the command holds only the current tag's segment
      STATE_TAGS: begin
        if (window_ready && can_issue && (continuing || head_valid)) begin
          emit = 1'b1;
          if (first_fault) begin
            end_word.cause = run_cause;
            command_d      = command_t'(end_word);
            state_d        = STATE_FLUSH;
          end else if (head_valid && start_new && (new_fault || at_end)) begin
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
            apply_new = head_valid && start_new && !defer;
          end

          if (apply_new) begin
            if (continuing) begin
              command_d.end_lane = new_end;
              command_d.copy2    = !new_literal;
              command_d.offset2  = new_offset;
            end else begin
              command_d.split_lane = new_end;
              command_d.end_lane   = new_end;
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

  assign pop = apply_new;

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
      next_received  <= '0;
      next_truncated <= 1'b0;
      row_held       <= 1'b0;
      spare_valid    <= 1'b0;
      credits_owed   <= '0;
      ib_wr_credit   <= 1'b0;
      tag_kind       <= TAG_NONE;
      tag_running    <= 1'b0;
      queue_count    <= '0;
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

      // descriptor and receive register
      next_received  <= next_received_d;
      next_truncated <= next_truncated_d;
      row_held       <= row_held_d;
      spare_valid    <= spare_valid_d;
      ib_wr_credit   <= credits_due != '0;
      credits_owed   <= 2'(credits_due - 3'(credits_due != '0));

      if (chunk_switch) begin
        chunk_length    <= next_length;
        chunk_received  <= next_received_d;
        chunk_truncated <= next_truncated_d;
      end else if (write_fire && !next_valid) begin
        chunk_received  <= chunk_received + LENGTH_BITS'(row_bytes);
        chunk_truncated <= chunk_truncated || row_truncated;
      end

      // ring pointers and port
      ram_ce        <= write_store || read_grant;
      ram_we        <= write_store;
      write_pointer <= write_pointer_d;
      read_pointer  <= read_pointer_d;
      if (read_grant) begin
        last_was_read <= 1'b1;
      end else if (write_store) begin
        last_was_read <= 1'b0;
      end
      read_issued    <= read_grant;
      read_returning <= read_issued && reading;

      // window slots
      if (chunk_switch) begin
        slot_valid <= '0;
      end else begin
        if ((state == STATE_TAGS) && (in_position[POSITION_BITS-1:5] != window_row)) begin
          slot_valid[window_row[1:0]] <= 1'b0;
        end
        if (read_returning && reading) begin
          slot_valid[returning_slot] <= 1'b1;
        end
      end

      // tag loop and queue
      if (chunk_switch) begin
        tag_running <= 1'b0;
        queue_count <= '0;
      end else begin
        if ((state == STATE_HEAD) && emit) begin
          tag_running <= !head_fault;
        end else if (push && (tag_stop || tag_missing)) begin
          tag_running <= 1'b0;
        end
        queue_count <= queue_count + 2'(push) - 2'(pop);
      end

      // tag state
      if (chunk_switch) begin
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
  // Receive registers
  // --------------------------------------------------------------------------

  // The descriptor and row inputs end at these registers on the free-running
  // clock, and the decoder's clock gate opens from them a cycle later. An
  // input therefore never reaches the gate's enable, which is clocked early in
  // the tile's tree. While the gate is closed the rest of the front end is
  // idle, so the values that these registers read from it are settled.
  always_ff @(posedge receive_clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      desc_ready <= 1'b1;
      row_fresh  <= 1'b0;
    end else begin
      next_valid <= next_valid_d;
      desc_ready <= !next_valid_d && idle_d;
      row_fresh  <= ib_wr_valid;
    end
  end

  // The descriptor registers follow the bus until a descriptor comes, so
  // that desc_valid reaches only next_valid and the ready
  always_ff @(posedge receive_clk) begin
    if (!next_valid) begin
      next_seq          <= desc_seq;
      next_tid          <= desc_tid;
      next_uncompressed <= desc_uncompressed;
      next_length       <= desc_length;
      next_offset       <= desc_offset;
      next_crc_enable   <= desc_crc_enable;
      next_drop_errors  <= desc_drop_errors;
    end
  end

  // The receive register follows the bus unless a row waits in it, so
  // that ib_wr_valid only marks the row fresh
  always_ff @(posedge receive_clk) begin
    if (!row_held_d) begin
      row_data      <= ib_wr_data;
      row_bytes     <= ib_wr_bytes;
      row_truncated <= ib_wr_truncated;
    end
  end

  // --------------------------------------------------------------------------
  // Datapath registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (emit) begin
      cmd <= command_d;
    end

    if (chunk_switch) begin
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

    if (spare_load) begin
      spare_data <= row_data;
    end
    if (write_store) begin
      ram_addr  <= write_pointer[5:0];
      ram_wdata <= spare_valid ? spare_data : row_data;
    end else if (read_grant) begin
      ram_addr  <= read_pointer[5:0];
    end
    if (read_grant) begin
      issued_slot <= fetch_row[1:0];
    end
    returning_slot <= issued_slot;
    // One constant part-select per slot. A variable part-select here becomes a
    // wide shift that Verilator misreads once the netlist is written back out.
    for (int slot = 0; slot < 4; slot++) begin
      if (read_returning && reading && (returning_slot == 2'(slot))) begin
        window[256 * slot +: 256] <= ram_rdata;
      end
    end

    // chunk header
    if ((state == STATE_HEAD) && emit) begin
      out_length   <= head_out_length;
      out_position <= '0;
      out_total    <= chunk_uncompressed ? head_out_length : '0;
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

    // tag loop, its position past the end of the chunk is not used
    if (push) begin
      out_total    <= out_total + entry.length;
      tag_position <= tag_position + tag_advance;
    end

    // queue, head in entry 0
    if (pop) begin
      if (queue_count == 2'd2) begin
        queue[0] <= queue[1];
      end else if (push) begin
        queue[0] <= entry;
      end
    end else if (push) begin
      if (queue_count == 2'd0) begin
        queue[0] <= entry;
      end else begin
        queue[1] <= entry;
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
          in_position  <= head.data_position + POSITION_BITS'(new_count);
        end else begin
          in_position    <= head.data_position;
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

    // Span start, in_position - lane - 16 as the two are updated above. The
    // late segment counts enter only as a lane that wraps to 0 at the end of
    // a half-row, or through the 4-bit end lane of a copy.
    if (chunk_switch) begin
      span_start <= 7'(next_offset) - 7'd16;
    end else if ((state == STATE_HEAD) && emit) begin
      span_start <= in_position[6:0] - 7'd12 + (chunk_uncompressed ? 7'd0 : 7'(preamble_bytes));
    end else if (step) begin
      if (apply_new) begin
        if (new_literal) begin
          span_start <= head.data_position[6:0] - 7'(split) - (new_end[4] ? 7'd0 : 7'd16);
        end else begin
          span_start <= head.data_position[6:0] - 7'(new_end[3:0]) - 7'd16;
        end
      end else if (tag_kind == TAG_LITERAL) begin
        span_start <= span_start + (split[4] ? 7'd16 : 7'd0);
      end else begin
        span_start <= in_position[6:0] - 7'(split[3:0]) - 7'd16;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checks start once the reset has been held for six cycles, longer than a
  // random start can show it through the synchronizer and the reset stages.
  // The flags have no reset of their own and count as clear while unknown.
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;
  logic checks_off;
  logic boundary_off;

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

  assign checks_off = rst || (checks_armed !== 1'b1) || (state == STATE_IDLE);
  assign boundary_off = rst || (checks_armed !== 1'b1);

  assert property (@(posedge clk) disable iff (checks_off) span_start == in_position[6:0] - 7'(lane) - 7'd16)
    else $error("span start differs from the input and output positions");

  // Descriptor only while ready, so never over a descriptor still held
  assert property (@(posedge receive_clk) disable iff (boundary_off) !desc_valid || desc_ready)
    else $error("descriptor while the previous one is still held");

  // Row only against a credit, so never beyond the two slots
  assert property (@(posedge receive_clk) disable iff (boundary_off)
                   !ib_wr_valid || (2'(row_fresh) + 2'(row_held) + 2'(spare_valid) < 2'(ROW_CREDITS)))
    else $error("input buffer row while both receive slots are full");

  assert property (@(posedge clk) disable iff (boundary_off) !row_held || spare_valid)
    else $error("row waiting in the receive register with the spare register empty");

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign active = (state != STATE_IDLE)
               || next_valid
               || cmd_valid
               || ram_ce
               || read_issued
               || read_returning
               || row_fresh
               || row_held
               || spare_valid
               || (credits_owed != '0)
               || ib_wr_credit
               || (credits != CREDIT_BITS'(CREDITS));

endmodule
