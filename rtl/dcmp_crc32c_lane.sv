// ----------------------------------------------------------------------------
// dcmp_crc32c_lane.sv  Masked CRC-32C of one decoder's output
// ----------------------------------------------------------------------------

module dcmp_crc32c_lane (
  input  logic         clk,
  input  logic         rst,
  output logic         active,

  input  logic         start,
  input  logic         block_valid,
  input  logic         last_valid,
  input  logic [127:0] data,
  input  logic [3:0]   last_count,
  input  logic [31:0]  expected,

  output logic         done,
  output logic         match
);

  localparam logic [31:0] POLYNOMIAL = 32'h82f6_3b78;
  localparam logic [31:0] MASK_DELTA = 32'ha282_ead8;

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_TAIL,
    LANE_MASK,
    LANE_COMPARE
  } lane_state_t;

  lane_state_t   state;
  logic [31:0]   crc;
  logic [119:0]  tail;
  logic [3:0]    tail_count;
  logic [31:0]   expected_crc;
  logic [31:0]   masked_crc;
  logic [31:0]   final_crc;
  logic          block_pending;
  logic [31:0]   block_term;

  // ---------------------------------------------------------------------------
  // CRC steps
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data_byte);
    logic [31:0] next;
    next = value ^ {24'd0, data_byte};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ POLYNOMIAL) : (next >> 1);
    end
    return next;
  endfunction

  // The block update is linear, so each CRC bit is one XOR tree over the state
  // and the data. The matrix is built at elaboration from the byte step.
  function automatic logic [31:0][159:0] block_matrix();
    logic [31:0][159:0] matrix;
    logic [31:0]        value;
    logic [127:0]       block;
    for (int input_index = 0; input_index < 160; input_index++) begin
      value = (input_index < 32) ? (32'd1 << input_index) : 32'd0;
      block = (input_index < 32) ? 128'd0 : (128'd1 << (input_index - 32));
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        value = crc_byte(value, block[byte_index*8 +: 8]);
      end
      for (int output_index = 0; output_index < 32; output_index++) begin
        matrix[output_index][input_index] = value[output_index];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][159:0] BLOCK_MATRIX = block_matrix();

  // The data and state terms are summed a cycle apart, so that neither XOR
  // tree sits behind the other
  function automatic logic [31:0] crc_data_term(input logic [127:0] block);
    logic [31:0] term;
    for (int output_index = 0; output_index < 32; output_index++) begin
      term[output_index] = ^(BLOCK_MATRIX[output_index][159:32] & block);
    end
    return term;
  endfunction

  function automatic logic [31:0] crc_state_term(input logic [31:0] value);
    logic [31:0] term;
    for (int output_index = 0; output_index < 32; output_index++) begin
      term[output_index] = ^(BLOCK_MATRIX[output_index][31:0] & value);
    end
    return term;
  endfunction

  assign final_crc = ~crc;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= LANE_IDLE;
      done          <= 1'b0;
      match         <= 1'b0;
      block_pending <= 1'b0;
    end else begin
      block_pending <= block_valid;
      case (state)
        LANE_IDLE: begin
          if (start) begin
            done <= 1'b0;
          end else if (last_valid) begin
            done  <= 1'b0;
            state <= (last_count == 4'd0) ? LANE_MASK : LANE_TAIL;
          end
        end
        LANE_TAIL: begin
          if (tail_count == 4'd1) begin
            state <= LANE_MASK;
          end
        end
        LANE_MASK: begin
          state <= LANE_COMPARE;
        end
        default: begin
          match <= (masked_crc == expected_crc);
          done  <= 1'b1;
          state <= LANE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (block_valid) begin
      block_term <= crc_data_term(data);
    end

    if (start) begin
      crc <= 32'hffff_ffff;
    end else if (block_pending) begin
      crc <= crc_state_term(crc) ^ block_term;
    end else if (state == LANE_TAIL) begin
      crc <= crc_byte(crc, tail[7:0]);
    end

    if (last_valid) begin
      tail         <= data[119:0];
      tail_count   <= last_count;
      expected_crc <= expected;
    end else if (state == LANE_TAIL) begin
      tail       <= {8'd0, tail[119:8]};
      tail_count <= tail_count - 4'd1;
    end

    if (state == LANE_MASK) begin
      masked_crc <= {final_crc[14:0], final_crc[31:15]} + MASK_DELTA;
    end
  end

  assign active = (state != LANE_IDLE) || block_pending;

endmodule
