// ----------------------------------------------------------------------------
// bench_pkg.sv  Checksums, workload generator and Snappy coding
// ----------------------------------------------------------------------------

package bench_pkg;

  typedef byte unsigned bytes_t[$];

  // ----------------------------------------------------------------------------
  // Framing constants
  // ----------------------------------------------------------------------------

  localparam int          BEAT_BYTES          = 32;
  localparam int          CONTEXTS            = 4;
  localparam byte unsigned TYPE_COMPRESSED    = 8'h00;
  localparam byte unsigned TYPE_UNCOMPRESSED  = 8'h01;
  localparam byte unsigned TYPE_CONFIG        = 8'h80;
  localparam byte unsigned TYPE_PADDING       = 8'hfe;
  localparam byte unsigned TYPE_STREAM_ID     = 8'hff;
  localparam int          COMPRESSED_MAX      = 76494;
  localparam int          UNCOMPRESSED_MAX    = 65540;
  localparam int          OUTPUT_MAX          = 65536;
  localparam logic [31:0] CONFIG_RESERVED     = 32'hffff_f0fc;

  localparam int CAUSE_NONE          = 0;
  localparam int CAUSE_STREAM_ID     = 1;
  localparam int CAUSE_RESERVED_TYPE = 2;
  localparam int CAUSE_LENGTH        = 3;
  localparam int CAUSE_TRUNCATED     = 4;
  localparam int CAUSE_DECODE        = 5;
  localparam int CAUSE_CRC           = 6;
  localparam int CAUSE_CONFIG        = 7;

  // Workload parameters
  localparam logic [31:0] WORKLOAD_SEED    = 32'h2545_f491;
  localparam int          VOCABULARY_SIZE  = 1088;
  localparam int          WORD_MIN_LENGTH  = 2;
  localparam int          WORD_LENGTH_SPAN = 9;
  localparam int          VALUE_MAX_WORDS  = 6;
  localparam int          CHUNK_COUNT      = 16;
  localparam int          CHUNK_BYTES      = 65536;

  // Encoder constants
  localparam int          HASH_BITS        = 14;
  localparam logic [31:0] HASH_MULTIPLIER  = 32'h1e35_a7bd;
  localparam int          MAX_COPY         = 64;
  localparam int          MAX_OFFSET       = 65535;

  function automatic logic [3:0] user_of(int cause);
    return (cause == 0) ? 4'd0 : {cause[2:0], 1'b1};
  endfunction

  // ----------------------------------------------------------------------------
  // CRC-32C
  // ----------------------------------------------------------------------------

  function automatic logic [31:0] crc32c(ref bytes_t data, input int first, input int count);
    /* verilator no_inline_task */
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    for (int index = first; index < first + count; index++) begin
      crc = crc ^ data[index];
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'h82f6_3b78) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] mask_crc(logic [31:0] crc);
    return {crc[14:0], crc[31:15]} + 32'ha282_ead8;
  endfunction

  function automatic logic [31:0] masked_crc32c(ref bytes_t data);
    return mask_crc(crc32c(data, 0, data.size()));
  endfunction

  // ----------------------------------------------------------------------------
  // Workload generator
  // ----------------------------------------------------------------------------

  function automatic logic [31:0] xorshift32(ref logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state = x;
    return x;
  endfunction

  function automatic void workload_column(ref bytes_t column);
    /* verilator no_inline_task */
    logic [31:0] state;
    int          word_first[VOCABULARY_SIZE];
    int          word_length[VOCABULARY_SIZE];
    bytes_t      letters;
    int          total;

    state = WORKLOAD_SEED;
    total = CHUNK_COUNT * CHUNK_BYTES;

    // Vocabulary
    for (int word = 0; word < VOCABULARY_SIZE; word++) begin
      word_first[word]  = letters.size();
      word_length[word] = WORD_MIN_LENGTH + int'(xorshift32(state) % WORD_LENGTH_SPAN);
      for (int letter = 0; letter < word_length[word]; letter++)
        letters.push_back(8'h61 + byte'(xorshift32(state) % 26));
    end

    // Values
    column.delete();
    while (column.size() < total) begin
      int count;
      count = 1 + int'(xorshift32(state) % VALUE_MAX_WORDS);
      for (int index = 0; index < count; index++) begin
        logic [31:0] a;
        logic [31:0] b;
        int          word;
        a    = xorshift32(state) % VOCABULARY_SIZE;
        b    = xorshift32(state) % VOCABULARY_SIZE;
        word = int'((a * b) / VOCABULARY_SIZE);
        for (int letter = 0; letter < word_length[word]; letter++)
          column.push_back(letters[word_first[word] + letter]);
        column.push_back((index + 1 < count) ? 8'h20 : 8'h0a);
      end
    end
    while (column.size() > total)
      void'(column.pop_back());
  endfunction

  // ----------------------------------------------------------------------------
  // Tag encodings
  // ----------------------------------------------------------------------------

  function automatic void put_varint(ref bytes_t out, input int unsigned value);
    while (value >= 'h80) begin
      out.push_back(byte'((value & 'h7f) | 'h80));
      value = value >> 7;
    end
    out.push_back(byte'(value));
  endfunction

  // Length field of 0 to 4 bytes; 0 picks the shortest form of the workload encoder
  function automatic void put_literal_form(ref bytes_t out, ref bytes_t source,
                                           input int first, input int length,
                                           input int length_bytes);
    /* verilator no_inline_task */
    int unsigned code;
    code = length - 1;
    if (length_bytes == 0)
      length_bytes = (code < 60) ? 0 : (code < 256) ? 1 : (code < 65536) ? 2 : 3;
    if (length_bytes == 0)
      out.push_back(byte'(code << 2));
    else begin
      out.push_back(byte'((59 + length_bytes) << 2));
      for (int index = 0; index < length_bytes; index++)
        out.push_back(byte'(code >> (8 * index)));
    end
    for (int index = first; index < first + length; index++)
      out.push_back(source[index]);
  endfunction

  function automatic void put_literal(ref bytes_t out, ref bytes_t source,
                                      input int first, input int length);
    put_literal_form(out, source, first, length, 0);
  endfunction

  function automatic void put_copy1(ref bytes_t out, input int offset, input int length);
    out.push_back(byte'(8'h01 | ((length - 4) << 2) | ((offset >> 8) << 5)));
    out.push_back(byte'(offset));
  endfunction

  function automatic void put_copy2(ref bytes_t out, input int offset, input int length);
    out.push_back(byte'(8'h02 | ((length - 1) << 2)));
    out.push_back(byte'(offset));
    out.push_back(byte'(offset >> 8));
  endfunction

  function automatic void put_copy4(ref bytes_t out, input int unsigned offset,
                                    input int length);
    out.push_back(byte'(8'h03 | ((length - 1) << 2)));
    for (int index = 0; index < 4; index++)
      out.push_back(byte'(offset >> (8 * index)));
  endfunction

  function automatic void put_copy(ref bytes_t out, input int offset, input int length);
    if (length >= 4 && length <= 11 && offset < 2048)
      put_copy1(out, offset, length);
    else
      put_copy2(out, offset, length);
  endfunction

  // ----------------------------------------------------------------------------
  // Greedy block compressor
  // ----------------------------------------------------------------------------

  function automatic logic [31:0] load32(ref bytes_t data, input int position);
    return {data[position + 3], data[position + 2], data[position + 1], data[position]};
  endfunction

  // Compresses data[first +: count] into a new block
  function automatic void compress(ref bytes_t data, input int first, input int count,
                                   ref bytes_t block);
    /* verilator no_inline_task */
    int          table_entry[1 << HASH_BITS];
    int          position;
    int          literal_start;
    logic [31:0] value;
    logic [31:0] product;
    int          slot;
    int          candidate;
    int          length;

    block.delete();
    put_varint(block, count);
    for (int index = 0; index < (1 << HASH_BITS); index++)
      table_entry[index] = -1;
    position      = 0;
    literal_start = 0;

    while (position + 4 <= count) begin
      value     = load32(data, first + position);
      product   = value * HASH_MULTIPLIER;
      slot      = int'(product >> (32 - HASH_BITS));
      candidate = table_entry[slot];
      table_entry[slot] = position;
      if (candidate >= 0 && position - candidate <= MAX_OFFSET
          && load32(data, first + candidate) == value) begin
        if (literal_start < position)
          put_literal(block, data, first + literal_start, position - literal_start);
        length = 4;
        while (position + length < count && length < MAX_COPY
               && data[first + candidate + length] == data[first + position + length])
          length++;
        put_copy(block, position - candidate, length);
        position      = position + length;
        literal_start = position;
      end
      else
        position++;
    end
    if (literal_start < count)
      put_literal(block, data, first + literal_start, count - literal_start);
  endfunction

  // ----------------------------------------------------------------------------
  // Reference block decoder
  // ----------------------------------------------------------------------------

  // Returns CAUSE_NONE or CAUSE_DECODE for a block that arrived whole
  function automatic int decode_block(ref bytes_t block, ref bytes_t out);
    /* verilator no_inline_task */
    int          length;
    int          position;
    longint      expected;
    int          count;
    longint      offset;
    int          kind;
    byte unsigned tag;

    out.delete();
    length   = block.size();
    position = 0;
    expected = 0;

    // Preamble
    for (int index = 0; index < 4; index++) begin
      if (index == 3)
        return CAUSE_DECODE;
      if (position >= length)
        return CAUSE_DECODE;
      tag      = block[position];
      position = position + 1;
      expected = expected | (longint'(tag & 8'h7f) << (7 * index));
      if (!tag[7])
        break;
    end
    if (expected > OUTPUT_MAX)
      return CAUSE_DECODE;

    // Tags
    while (position < length) begin
      tag  = block[position];
      kind = tag & 3;
      if (kind == 0) begin
        int code;
        int extra;
        code  = tag >> 2;
        extra = (code < 60) ? 0 : code - 59;
        if (position + 1 + extra > length)
          return CAUSE_DECODE;
        if (extra == 0)
          count = code + 1;
        else begin
          longint field;
          field = 0;
          for (int index = 0; index < extra; index++)
            field = field | (longint'(block[position + 1 + index]) << (8 * index));
          if (field + 1 > longint'(length))
            return CAUSE_DECODE;
          count = int'(field) + 1;
        end
        position = position + 1 + extra;
        if (position + count > length)
          return CAUSE_DECODE;
        if (out.size() + count > expected)
          return CAUSE_DECODE;
        for (int index = 0; index < count; index++)
          out.push_back(block[position + index]);
        position = position + count;
      end
      else begin
        int start;
        if (kind == 1) begin
          if (position + 2 > length)
            return CAUSE_DECODE;
          count  = 4 + ((tag >> 2) & 7);
          offset = ((tag >> 5) << 8) | block[position + 1];
          position = position + 2;
        end
        else if (kind == 2) begin
          if (position + 3 > length)
            return CAUSE_DECODE;
          count  = (tag >> 2) + 1;
          offset = {block[position + 2], block[position + 1]};
          position = position + 3;
        end
        else begin
          if (position + 5 > length)
            return CAUSE_DECODE;
          count  = (tag >> 2) + 1;
          offset = {block[position + 4], block[position + 3], block[position + 2],
                    block[position + 1]};
          position = position + 5;
        end
        if (offset == 0 || offset > out.size())
          return CAUSE_DECODE;
        if (out.size() + count > expected)
          return CAUSE_DECODE;
        start = out.size() - int'(offset);
        for (int index = 0; index < count; index++)
          out.push_back(out[start + index]);
      end
    end
    if (out.size() != expected)
      return CAUSE_DECODE;
    return CAUSE_NONE;
  endfunction

  // ----------------------------------------------------------------------------
  // Chunk framing
  // ----------------------------------------------------------------------------

  function automatic void put_header(ref bytes_t page, input byte unsigned chunk_type,
                                     input int length);
    page.push_back(chunk_type);
    page.push_back(byte'(length));
    page.push_back(byte'(length >> 8));
    page.push_back(byte'(length >> 16));
  endfunction

  function automatic void put_word(ref bytes_t page, input logic [31:0] word);
    for (int index = 0; index < 4; index++)
      page.push_back(word[8 * index +: 8]);
  endfunction

  function automatic void put_stream_id(ref bytes_t page);
    /* verilator no_inline_task */
    byte unsigned name[6] = '{8'h73, 8'h4e, 8'h61, 8'h50, 8'h70, 8'h59};
    put_header(page, TYPE_STREAM_ID, 6);
    foreach (name[index])
      page.push_back(name[index]);
  endfunction

  // ----------------------------------------------------------------------------
  // Bench random numbers and data sources
  // ----------------------------------------------------------------------------

  class bench_random;

    logic [31:0] random_state = 32'h1234_5679;

    function void seed(int unsigned value);
      random_state = 32'h9e37_79b9 ^ (value * 32'h0100_0193);
      if (random_state == 0)
        random_state = 1;
    endfunction

    function int unsigned next();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    bytes_t text_words;
    int     text_first[64];
    int     text_length[64];

    // Words of a small vocabulary, which the greedy encoder compresses about 2:1
    function void make_text(int count, ref bytes_t out);
      if (text_words.size() == 0)
        for (int word = 0; word < 64; word++) begin
          text_first[word]  = text_words.size();
          text_length[word] = range(2, 10);
          for (int letter = 0; letter < text_length[word]; letter++)
            text_words.push_back(8'h61 + byte'(range(0, 25)));
        end
      out.delete();
      while (out.size() < count) begin
        int word;
        word = range(0, 63) * range(0, 63) / 64;
        for (int letter = 0; letter < text_length[word] && out.size() < count; letter++)
          out.push_back(text_words[text_first[word] + letter]);
        if (out.size() < count)
          out.push_back(chance(15) ? 8'h0a : 8'h20);
      end
    endfunction

    function void make_random(int count, ref bytes_t out);
      out.delete();
      for (int index = 0; index < count; index++)
        out.push_back(byte'(next()));
    endfunction

    // Random tags of every form, with the decoded output alongside
    function void make_block(int count, ref bytes_t block, ref bytes_t out);
      bytes_t literal;
      out.delete();
      block.delete();
      put_varint(block, count);
      while (out.size() < count) begin
        int remaining;
        int length;
        remaining = count - out.size();
        if (out.size() == 0 || chance(40)) begin
          length = chance(80) ? range(1, 64) : chance(80) ? range(60, 600)
                                                                 : range(600, 5000);
          if (length > remaining)
            length = remaining;
          make_random(length, literal);
          put_literal_form(block, literal, 0, length,
                           chance(90) ? 0 : range((length > 256) ? 2 : 1, 4));
          foreach (literal[index])
            out.push_back(literal[index]);
        end
        else begin
          int offset;
          int start;
          int form;
          length = range(1, 64);
          if (length > remaining)
            length = remaining;
          offset = chance(30) ? range(1, 20) : range(1, out.size());
          if (offset > out.size())
            offset = out.size();
          if (offset > 65535)
            offset = range(1, 65535);
          form = range(0, 9);
          if (length >= 4 && length <= 11 && offset < 2048 && form < 6)
            put_copy1(block, offset, length);
          else if (form == 9)
            put_copy4(block, offset, length);
          else
            put_copy2(block, offset, length);
          start = out.size() - offset;
          for (int index = 0; index < length; index++)
            out.push_back(out[start + index]);
        end
      end
    endfunction

  endclass

endpackage
