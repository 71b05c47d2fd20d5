// ----------------------------------------------------------------------------
// decoder_census.sv  Decoder cycles by cause, for RTL runs only
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package decoder_census_pkg;

  localparam int BUSY           = 0;
  localparam int INPUT_UNDERRUN = 1;
  localparam int INPUT_READ     = 2;
  localparam int TAG_LOOP       = 3;
  localparam int LONG_TAG       = 4;
  localparam int COPY_DEFER     = 5;
  localparam int WINDOW_BANK    = 6;
  localparam int ROW_PAIR       = 7;
  localparam int DRAIN_WAIT     = 8;
  localparam int CREDITS        = 9;
  localparam int CHUNK_START    = 10;
  localparam int CHUNK_END      = 11;
  localparam int DISPATCH_GAP   = 12;
  localparam int SEQUENCE_WAIT  = 13;
  localparam int WORKLOAD_END   = 14;
  localparam int OTHER          = 15;
  localparam int CLASSES        = 16;

  localparam string CLASS_NAME[CLASSES] = '{
    "busy", "input_underrun", "input_buffer_read", "tag_loop", "long_tag", "copy_defer",
    "window_bank", "row_pair", "drain_wait", "credits", "chunk_start", "chunk_end",
    "dispatch_gap", "sequence_wait", "workload_end", "other"};

endpackage

module decoder_census (
  input  logic        clk,
  input  logic        input_done,

  // Front end
  input  logic [2:0]  state,
  input  logic        next_valid,
  input  logic        desc_valid,
  input  logic        pop,
  input  logic        emit,
  input  logic        head_valid,
  input  logic        start_new,
  input  logic        defer,
  input  logic        new_fault,
  input  logic        at_end,
  input  logic        first_fault,
  input  logic        continuing,
  input  logic        window_ready,
  input  logic        tag_ready,
  input  logic        can_issue,
  input  logic        chunk_final,
  input  logic [17:0] received_end,
  input  logic [16:0] in_position,
  input  logic [16:0] tag_position,

  // Copy engine
  input  logic        engine_empty,
  input  logic        engine_waiting,
  input  logic        write_conflict,
  input  logic        protect_stall,
  input  logic        start_stall,
  input  logic        end_stall,
  input  logic [1:0]  finish_state,

  // Parser
  input  logic        seq_available,

  output longint      count [decoder_census_pkg::CLASSES]
);

  import decoder_census_pkg::*;

  // Names and sizes of dcmp_tag_frontend and dcmp_copy_engine
  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_HEAD    = 3'd1;
  localparam logic [2:0] STATE_TAGS    = 3'd2;
  localparam logic [1:0] FINISH_RESULT = 2'd2;
  localparam logic [1:0] FINISH_DRAIN  = 2'd3;
  localparam int         LOOKAHEAD     = 40;
  localparam int         TAG_BYTES     = 5;
  localparam int         CREDIT_LIMIT  = 10;

  // Copy engine cycles that left a command waiting, oldest first. The front
  // end and the engine both take one command a cycle, so each such cycle stays
  // owed until the front end runs out of credits, which charges it to its
  // cause, or idles for a reason of its own, which absorbs it.
  int owed[$];
  int cause;
  int engine_cause;
  bit credit_blocked;

  initial
    foreach (count[index])
      count[index] = 0;

  function automatic int input_cause(logic [16:0] position, int span);
    if (!chunk_final && (received_end < {1'b0, position} + 18'(span)))
      return INPUT_UNDERRUN;
    return INPUT_READ;
  endfunction

  // Engine stall of this cycle
  always_comb begin
    engine_cause = -1;
    if (engine_waiting) begin
      if (protect_stall)
        engine_cause = DRAIN_WAIT;
      else if (start_stall || end_stall)
        engine_cause = (finish_state == FINISH_RESULT || finish_state == FINISH_DRAIN) ? DRAIN_WAIT : CHUNK_END;
      else if (write_conflict)
        engine_cause = WINDOW_BANK;
      else
        engine_cause = ROW_PAIR;
    end
  end

  // Front end cycle without a new tag
  always_comb begin
    cause          = OTHER;
    credit_blocked = 0;
    if (pop)
      cause = BUSY;
    else if (state == STATE_IDLE) begin
      if (next_valid || desc_valid)
        cause = CHUNK_START;
      else if (input_done)
        cause = WORKLOAD_END;
      else
        cause = seq_available ? DISPATCH_GAP : SEQUENCE_WAIT;
    end
    else if (state == STATE_HEAD) begin
      if (!window_ready)
        cause = input_cause(in_position, LOOKAHEAD);
      else
        cause = CHUNK_START;
    end
    else if (state != STATE_TAGS)
      cause = CHUNK_END;
    else if (!window_ready)
      cause = input_cause(in_position, LOOKAHEAD);
    else if (!can_issue)
      credit_blocked = 1;
    else if (!continuing && !head_valid)
      cause = tag_ready ? TAG_LOOP : input_cause(tag_position, TAG_BYTES);
    else if (first_fault || (head_valid && start_new && (new_fault || at_end)))
      cause = CHUNK_END;
    else if (head_valid && start_new && defer)
      cause = COPY_DEFER;
    else if (!start_new)
      cause = LONG_TAG;
    else if (!head_valid)
      cause = tag_ready ? TAG_LOOP : input_cause(tag_position, TAG_BYTES);
  end

  always @(posedge clk) begin
    int charged;
    charged = cause;
    if (credit_blocked)
      charged = (owed.size() != 0) ? owed.pop_front() : CREDITS;
    else if (!emit && owed.size() != 0)
      void'(owed.pop_front());
    if (engine_empty)
      owed.delete();
    else if (engine_cause >= 0 && owed.size() < CREDIT_LIMIT)
      owed.push_back(engine_cause);
    count[charged] <= count[charged] + 1;
  end

endmodule
