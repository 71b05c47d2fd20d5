// ----------------------------------------------------------------------------
// dcmp_tag_frontend_tb.sv  Unit testbench of the tag front end
// ----------------------------------------------------------------------------


module dcmp_tag_frontend_tb;
  import dcmp_pkg::*;

  localparam int CREDITS = 10;
  localparam int PERIOD  = 10;

  // --------------------------------------------------------------------------
  // Chunk description
  // --------------------------------------------------------------------------

  class Chunk;
    string             name;
    byte unsigned      payload[$];
    int                length;
    int                cut;
    bit                truncated;
    bit                empty_last_row;
    bit                uncompressed;
    bit                crc_enable;
    bit                drop_errors;
    int                seq;
    int                tid;
    int                offset;
    int                tags;
    bit                measure;
    int                expect_cause;
    int                expect_length;
    byte unsigned      expect_data[$];
    bit                has_generated;
    byte unsigned      generated[$];
  endclass

  Chunk chunks[$];
  int   failures = 0;

  function automatic void fail(string text);
    $display("ERROR %0t %s", $time, text);
    failures++;
  endfunction

  // --------------------------------------------------------------------------
  // Snappy block builder
  // --------------------------------------------------------------------------

  function automatic void put_varint(ref byte unsigned block[$], input int value);
    while (value >= 128) begin
      block.push_back(8'((value & 127) | 128));
      value = value >> 7;
    end
    block.push_back(8'(value));
  endfunction

  // form 0 is the shortest header, 1 to 4 force that many length bytes
  function automatic void put_literal(ref byte unsigned block[$], ref byte unsigned out[$],
                                      input byte unsigned bytes[$], input int form);
    int code;
    int extra;
    code  = bytes.size() - 1;
    extra = form;
    if (form == 0) begin
      extra = (code < 60) ? 0 : (code < 256) ? 1 : (code < 65536) ? 2 : 3;
    end
    if (extra == 0) begin
      block.push_back(8'(code << 2));
    end else begin
      block.push_back(8'((59 + extra) << 2));
      for (int k = 0; k < extra; k++) begin
        block.push_back(8'(code >> (8 * k)));
      end
    end
    foreach (bytes[k]) begin
      block.push_back(bytes[k]);
      out.push_back(bytes[k]);
    end
  endfunction

  // kind 1, 2 or 4 is the number of offset bytes
  function automatic void put_copy(ref byte unsigned block[$], ref byte unsigned out[$],
                                   input int kind, input int offset, input int length);
    int start;
    if (kind == 1) begin
      block.push_back(8'(1 | ((length - 4) << 2) | ((offset >> 8) << 5)));
      block.push_back(8'(offset));
    end else if (kind == 2) begin
      block.push_back(8'(2 | ((length - 1) << 2)));
      block.push_back(8'(offset));
      block.push_back(8'(offset >> 8));
    end else begin
      block.push_back(8'(3 | ((length - 1) << 2)));
      block.push_back(8'(offset));
      block.push_back(8'(offset >> 8));
      block.push_back(8'(offset >> 16));
      block.push_back(8'(offset >> 24));
    end
    start = out.size();
    for (int k = 0; k < length; k++) begin
      if (offset >= 1 && offset <= start + k) begin
        out.push_back(out[start + k - offset]);
      end
    end
  endfunction

  function automatic void random_bytes(ref byte unsigned bytes[$], input int count);
    bytes.delete();
    for (int k = 0; k < count; k++) begin
      bytes.push_back(8'($urandom));
    end
  endfunction

  function automatic int copy_kind(int offset, int length);
    int pick;
    pick = $urandom_range(0, 2);
    if (pick == 0 && length >= 4 && length <= 11 && offset < 2048) begin
      return 1;
    end
    return (pick == 2) ? 4 : 2;
  endfunction

  // --------------------------------------------------------------------------
  // Reference decoder
  // --------------------------------------------------------------------------

  // Faults are taken in byte order: a tag's own faults at its tag byte or
  // a literal's last length byte, missing bytes at the first byte not
  // present. Bytes declared past the chunk's end are a fault of the tag.
  function automatic void reference(Chunk c);
    int available;
    int run_cause;
    int position;
    int value;
    int shift;
    int code;
    int header;
    int length;
    int offset;
    int bits;
    byte unsigned b;
    c.expect_data.delete();
    c.expect_length = 0;
    available = c.truncated ? c.cut : c.length;
    run_cause = c.truncated ? 4 : 5;
    if (available < 4) begin
      c.expect_cause = run_cause;
      return;
    end
    if (c.uncompressed) begin
      c.expect_length = c.length - 4;
      for (int k = 4; k < c.length; k++) begin
        if (k >= available) begin
          c.expect_cause = run_cause;
          return;
        end
        c.expect_data.push_back(c.payload[k]);
      end
      c.expect_cause = 0;
      return;
    end
    position = 4;
    value    = 0;
    shift    = 0;
    for (int k = 0; k < 3; k++) begin
      if (position >= available) begin
        c.expect_cause = run_cause;
        return;
      end
      b        = c.payload[position];
      position = position + 1;
      value    = value | ((b & 127) << shift);
      shift    = shift + 7;
      if (!b[7]) begin
        break;
      end
      if (k == 2) begin
        c.expect_cause = 5;
        return;
      end
    end
    if (value > 65536) begin
      c.expect_cause = 5;
      return;
    end
    c.expect_length = value;
    forever begin
      if (position >= available) begin
        c.expect_cause = (!c.truncated && c.expect_data.size() == value) ? 0 : run_cause;
        return;
      end
      b = c.payload[position];
      case (b[1:0])
        2'd0: begin
          code   = b >> 2;
          header = (code < 60) ? 1 : code - 58;
        end
        2'd1:    header = 2;
        2'd2:    header = 3;
        default: header = 5;
      endcase
      if (position + header > c.length) begin
        c.expect_cause = 5;
        return;
      end
      if (b[1:0] != 2'd0) begin
        length = (b[1:0] == 2'd1) ? ((b >> 2) & 7) + 4 : (b >> 2) + 1;
        if (length > value - c.expect_data.size()) begin
          c.expect_cause = 5;
          return;
        end
      end
      if (position + header > available) begin
        c.expect_cause = run_cause;
        return;
      end
      if (b[1:0] == 2'd0) begin
        if (code < 60) begin
          length = code + 1;
        end else begin
          bits = 0;
          for (int k = 0; k < header - 1; k++) begin
            bits = bits | (int'(c.payload[position + 1 + k]) << (8 * k));
          end
          // lengths of 2^31 and more count as too long
          length = (bits < 0 || bits >= 65536) ? 65537 + 65536 : bits + 1;
        end
        if (length > value - c.expect_data.size()) begin
          c.expect_cause = 5;
          return;
        end
        if (position + header + length > c.length) begin
          c.expect_cause = 5;
          return;
        end
        for (int k = 0; k < length; k++) begin
          if (position + header + k >= available) begin
            c.expect_cause = run_cause;
            return;
          end
          c.expect_data.push_back(c.payload[position + header + k]);
        end
        position = position + header + length;
      end else begin
        if (b[1:0] == 2'd1) begin
          length = ((b >> 2) & 7) + 4;
          offset = ((b >> 5) << 8) | c.payload[position + 1];
        end else begin
          length = (b >> 2) + 1;
          offset = c.payload[position + 1] | (c.payload[position + 2] << 8);
          if (b[1:0] == 2'd3 && (c.payload[position + 3] != 0 || c.payload[position + 4] != 0)) begin
            offset = 65536 + 65536;
          end
        end
        if (offset == 0 || offset > c.expect_data.size()) begin
          c.expect_cause = 5;
          return;
        end
        if (length > value - c.expect_data.size()) begin
          c.expect_cause = 5;
          return;
        end
        for (int k = 0; k < length; k++) begin
          c.expect_data.push_back(c.expect_data[c.expect_data.size() - offset]);
        end
        position = position + header;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Chunk builders
  // --------------------------------------------------------------------------

  function automatic Chunk make_chunk(string name, byte unsigned block[$], bit uncompressed);
    Chunk c;
    c = new();
    c.name         = name;
    c.uncompressed = uncompressed;
    for (int k = 0; k < 4; k++) begin
      c.payload.push_back(8'($urandom));
    end
    foreach (block[k]) begin
      c.payload.push_back(block[k]);
    end
    c.length      = c.payload.size();
    c.cut         = c.length;
    c.truncated   = 1'b0;
    c.crc_enable  = 1'($urandom);
    c.drop_errors = 1'($urandom);
    c.tid         = $urandom_range(0, 3);
    c.offset      = $urandom_range(0, 31);
    return c;
  endfunction

  function automatic void add_chunk(Chunk c);
    reference(c);
    if (c.has_generated && !c.truncated) begin
      if (c.expect_cause != 0 || c.generated.size() != c.expect_data.size()) begin
        fail($sformatf("testbench: reference disagrees with builder on %s", c.name));
      end else begin
        foreach (c.generated[k]) begin
          if (c.generated[k] != c.expect_data[k]) begin
            fail($sformatf("testbench: reference byte %0d differs on %s", k, c.name));
            break;
          end
        end
      end
    end
    c.seq = chunks.size() % 32;
    chunks.push_back(c);
  endfunction

  function automatic void add_block(string name, byte unsigned block[$], byte unsigned out[$]);
    Chunk c;
    c = make_chunk(name, block, 1'b0);
    c.has_generated = 1'b1;
    c.generated     = out;
    add_chunk(c);
  endfunction

  function automatic void add_truncated(string name, byte unsigned block[$], bit uncompressed, int cut,
                                        bit empty_row);
    Chunk c;
    c = make_chunk(name, block, uncompressed);
    c.truncated      = 1'b1;
    c.cut            = cut;
    c.empty_last_row = empty_row;
    add_chunk(c);
  endfunction

  // Literal of every length with every header form that can hold it
  task automatic build_literals();
    byte unsigned block[$];
    byte unsigned out[$];
    byte unsigned bytes[$];
    int lengths[$];
    for (int n = 1; n <= 70; n++) begin
      lengths.push_back(n);
    end
    lengths.push_back(4096);
    foreach (lengths[i]) begin
      for (int form = 0; form <= 4; form++) begin
        if (form == 1 && lengths[i] > 256) continue;
        if (form >= 1 && form != 4 && $urandom_range(0, 3) != 0 && lengths[i] < 4096) continue;
        block.delete();
        out.delete();
        random_bytes(bytes, lengths[i]);
        put_varint(block, lengths[i]);
        put_literal(block, out, bytes, form);
        add_block($sformatf("literal %0d form %0d", lengths[i], form), block, out);
      end
    end
    // two literals in one block, crossing half-rows at every lane
    for (int n = 1; n <= 40; n++) begin
      block.delete();
      out.delete();
      put_varint(block, n + 37);
      random_bytes(bytes, n);
      put_literal(block, out, bytes, 0);
      random_bytes(bytes, 37);
      put_literal(block, out, bytes, 0);
      add_block($sformatf("literal pair %0d", n), block, out);
    end
  endtask

  // Copies of every kind, offsets 1 to 300, overlapped or not
  task automatic build_copies();
    byte unsigned block[$];
    byte unsigned out[$];
    byte unsigned bytes[$];
    byte unsigned body[$];
    int length;
    int kind;
    for (int group = 0; group < 6; group++) begin
      body.delete();
      out.delete();
      random_bytes(bytes, 300);
      put_literal(body, out, bytes, 0);
      for (int offset = 1 + 50 * group; offset <= 50 * group + 50; offset++) begin
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          kind   = (repeat_count == 0) ? 1 : (repeat_count == 1) ? 2 : 4;
          length = (kind == 1) ? $urandom_range(4, 11) : $urandom_range(1, 64);
          if (kind == 1 && offset >= 2048) kind = 2;
          put_copy(body, out, kind, offset, length);
          if ($urandom_range(0, 3) == 0) begin
            random_bytes(bytes, $urandom_range(1, 20));
            put_literal(body, out, bytes, 0);
          end
        end
      end
      block.delete();
      put_varint(block, out.size());
      foreach (body[k]) block.push_back(body[k]);
      add_block($sformatf("copies group %0d", group), block, out);
    end

    // overlapped copies of every small offset and every length
    for (int offset = 1; offset <= 20; offset++) begin
      body.delete();
      out.delete();
      random_bytes(bytes, $urandom_range(20, 40));
      put_literal(body, out, bytes, 0);
      for (int n = 1; n <= 64; n++) begin
        put_copy(body, out, (n >= 4 && n <= 11 && $urandom_range(0, 1) == 1) ? 1 : 2, offset, n);
      end
      block.delete();
      put_varint(block, out.size());
      foreach (body[k]) block.push_back(body[k]);
      add_block($sformatf("overlap offset %0d", offset), block, out);
    end
  endtask

  function automatic void random_block(ref byte unsigned block[$], ref byte unsigned out[$],
                                       input int target);
    byte unsigned body[$];
    byte unsigned bytes[$];
    int offset;
    int length;
    out.delete();
    while (out.size() < target) begin
      if (out.size() == 0 || $urandom_range(0, 2) == 0) begin
        length = ($urandom_range(0, 15) == 0) ? $urandom_range(60, 700) : $urandom_range(1, 24);
        random_bytes(bytes, length);
        put_literal(body, out, bytes, ($urandom_range(0, 7) == 0) ? $urandom_range((length > 256) ? 2 : 1, 4) : 0);
      end else begin
        offset = ($urandom_range(0, 3) == 0) ? $urandom_range(1, out.size())
                                             : $urandom_range(1, (out.size() < 64) ? out.size() : 64);
        length = $urandom_range(1, 64);
        put_copy(body, out, copy_kind(offset, length), offset, length);
      end
    end
    block.delete();
    put_varint(block, out.size());
    foreach (body[k]) block.push_back(body[k]);
  endfunction

  task automatic build_random(int count, int target);
    byte unsigned block[$];
    byte unsigned out[$];
    for (int i = 0; i < count; i++) begin
      random_block(block, out, $urandom_range(1, target));
      add_block($sformatf("random %0d", i), block, out);
    end
  endtask

  // Text-like values compressed by a greedy encoder
  function automatic void text(ref byte unsigned data[$], input int size);
    byte unsigned words[$][$];
    byte unsigned word[$];
    int count;
    for (int w = 0; w < 600; w++) begin
      word.delete();
      count = $urandom_range(2, 10);
      for (int k = 0; k < count; k++) word.push_back(8'(97 + $urandom_range(0, 25)));
      words.push_back(word);
    end
    data.delete();
    while (data.size() < size) begin
      count = $urandom_range(1, 6);
      for (int i = 0; i < count; i++) begin
        word = words[($urandom_range(0, 599) * $urandom_range(0, 599)) / 600];
        foreach (word[k]) data.push_back(word[k]);
        data.push_back((i + 1 < count) ? 8'h20 : 8'h0a);
      end
    end
    while (data.size() > size) void'(data.pop_back());
  endfunction

  function automatic int load32(ref byte unsigned data[$], input int position);
    return int'(data[position]) | (int'(data[position + 1]) << 8)
         | (int'(data[position + 2]) << 16) | (int'(data[position + 3]) << 24);
  endfunction

  function automatic int compress(ref byte unsigned data[$], ref byte unsigned block[$]);
    int table_entry[];
    byte unsigned out[$];
    byte unsigned bytes[$];
    int position;
    int literal_start;
    int candidate;
    int hash;
    int length;
    int tags;
    int value;
    table_entry = new[16384];
    foreach (table_entry[k]) table_entry[k] = -1;
    block.delete();
    put_varint(block, data.size());
    position      = 0;
    literal_start = 0;
    tags          = 0;
    while (position + 4 <= data.size()) begin
      value     = load32(data, position);
      hash      = int'((32'(value) * 32'h1e35a7bd) >> 18);
      candidate = table_entry[hash];
      table_entry[hash] = position;
      if (candidate >= 0 && position - candidate <= 65535 && load32(data, candidate) == value) begin
        if (position > literal_start) begin
          bytes = data[literal_start:position - 1];
          put_literal(block, out, bytes, 0);
          tags++;
        end
        length = 4;
        while (position + length < data.size() && length < 64
               && data[candidate + length] == data[position + length]) begin
          length++;
        end
        put_copy(block, out, (length <= 11 && position - candidate < 2048) ? 1 : 2,
                 position - candidate, length);
        tags++;
        position      = position + length;
        literal_start = position;
      end else begin
        position++;
      end
    end
    if (literal_start < data.size()) begin
      bytes = data[literal_start:data.size() - 1];
      put_literal(block, out, bytes, 0);
      tags++;
    end
    return tags;
  endfunction

  task automatic build_text(int size, bit measure);
    byte unsigned data[$];
    byte unsigned block[$];
    Chunk c;
    text(data, size);
    c               = make_chunk($sformatf("text %0d", size), block, 1'b0);
    c.tags          = compress(data, block);
    c.payload       = c.payload[0:3];
    foreach (block[k]) c.payload.push_back(block[k]);
    c.length        = c.payload.size();
    c.cut           = c.length;
    c.measure       = measure;
    c.has_generated = 1'b1;
    c.generated     = data;
    add_chunk(c);
  endtask

  // Every malformed-block cause
  task automatic build_errors();
    byte unsigned block[$];
    byte unsigned out[$];
    byte unsigned bytes[$];
    string name;
    for (int e = 0; e < 22; e++) begin
      block.delete();
      out.delete();
      case (e)
        0: begin name = "preamble four bytes";  block = '{8'h80, 8'h80, 8'h80, 8'h01, 8'h00}; end
        1: begin name = "preamble 65537";       block = '{8'h81, 8'h80, 8'h04, 8'h00}; end
        2: begin name = "preamble past end 1";  block = '{8'h80}; end
        3: begin name = "preamble past end 2";  block = '{8'h80, 8'h80}; end
        4: begin name = "preamble 65536 empty"; block = '{8'h80, 8'h80, 8'h04}; end
        5: begin
          name = "copy offset zero";
          put_varint(block, 20);
          random_bytes(bytes, 8);
          put_literal(block, out, bytes, 0);
          put_copy(block, out, 2, 0, 12);
        end
        6: begin
          name = "copy offset past output";
          put_varint(block, 20);
          random_bytes(bytes, 8);
          put_literal(block, out, bytes, 0);
          put_copy(block, out, 1, 9, 5);
        end
        7: begin
          name = "copy4 offset above 65535";
          put_varint(block, 20);
          random_bytes(bytes, 8);
          put_literal(block, out, bytes, 0);
          put_copy(block, out, 4, 65536 + 3, 5);
        end
        8: begin
          name = "copy past preamble";
          put_varint(block, 20);
          random_bytes(bytes, 8);
          put_literal(block, out, bytes, 0);
          put_copy(block, out, 2, 4, 13);
        end
        9: begin
          name = "literal past preamble";
          put_varint(block, 20);
          random_bytes(bytes, 8);
          put_literal(block, out, bytes, 0);
          random_bytes(bytes, 13);
          put_literal(block, out, bytes, 0);
        end
        10: begin
          name = "output short";
          put_varint(block, 30);
          random_bytes(bytes, 8);
          put_literal(block, out, bytes, 0);
          put_copy(block, out, 2, 4, 13);
        end
        11: begin
          name = "tag header past end";
          put_varint(block, 30);
          random_bytes(bytes, 8);
          put_literal(block, out, bytes, 0);
          block.push_back(8'h02 | 8'(12 << 2));
          block.push_back(8'h04);
        end
        12: begin
          name = "literal bytes past end";
          put_varint(block, 30);
          random_bytes(bytes, 8);
          put_literal(block, out, bytes, 0);
          block.push_back(8'(19 << 2));
          for (int k = 0; k < 10; k++) block.push_back(8'($urandom));
        end
        13: begin
          name = "extra tag after preamble length";
          put_varint(block, 8);
          random_bytes(bytes, 8);
          put_literal(block, out, bytes, 0);
          put_copy(block, out, 1, 4, 4);
        end
        14: begin
          name = "preamble zero with tag";
          put_varint(block, 0);
          random_bytes(bytes, 3);
          put_literal(block, out, bytes, 0);
        end
        15: begin
          name = "long literal length huge";
          put_varint(block, 100);
          block.push_back(8'(63 << 2));
          block.push_back(8'h10);
          block.push_back(8'h00);
          block.push_back(8'h00);
          block.push_back(8'h01);
          for (int k = 0; k < 30; k++) block.push_back(8'($urandom));
        end
        16: begin
          name = "copy header cut at end";
          put_varint(block, 30);
          random_bytes(bytes, 8);
          put_literal(block, out, bytes, 0);
          block.push_back(8'h03 | 8'(12 << 2));
          block.push_back(8'h04);
          block.push_back(8'h00);
        end
        17: begin
          name = "second segment copy fault";
          put_varint(block, 40);
          random_bytes(bytes, 3);
          put_literal(block, out, bytes, 0);
          put_copy(block, out, 2, 7, 4);
        end
        18: begin
          name = "empty block";
          put_varint(block, 0);
        end
        19: begin
          name = "literal length bytes cut";
          put_varint(block, 300);
          block.push_back(8'(61 << 2));
          block.push_back(8'h10);
        end
        20: begin
          name = "zero block with trailing bytes";
          put_varint(block, 5);
          random_bytes(bytes, 5);
          put_literal(block, out, bytes, 0);
          block.push_back(8'h00);
        end
        default: begin
          name = "copy offset past output long";
          put_varint(block, 200);
          random_bytes(bytes, 100);
          put_literal(block, out, bytes, 0);
          put_copy(block, out, 2, 101, 60);
        end
      endcase
      add_chunk(make_chunk(name, block, 1'b0));
    end
  endtask

  // Every cut of a small block, then random cuts of larger ones
  task automatic build_truncations();
    byte unsigned block[$];
    byte unsigned out[$];
    byte unsigned data[$];
    int length;
    random_block(block, out, 90);
    length = block.size() + 4;
    for (int cut = 0; cut < length; cut++) begin
      add_truncated($sformatf("cut %0d of %0d", cut, length), block, 1'b0, cut, 1'($urandom));
    end
    for (int i = 0; i < 30; i++) begin
      random_block(block, out, $urandom_range(100, 3000));
      add_truncated($sformatf("random cut %0d", i), block, 1'b0,
                    $urandom_range(0, block.size() + 3), 1'($urandom));
    end
    for (int i = 0; i < 10; i++) begin
      random_bytes(data, $urandom_range(1, 600));
      add_truncated($sformatf("uncompressed cut %0d", i), data, 1'b1,
                    $urandom_range(0, data.size() + 3), 1'($urandom));
    end
  endtask

  // Tags that declare bytes past the chunk's end, or a copy past the
  // preamble, after a fixed or a random start, whole and cut at every byte
  task automatic build_truncated_faults();
    byte unsigned block[$];
    byte unsigned body[$];
    byte unsigned out[$];
    byte unsigned bytes[$];
    int length;
    int kept;
    int form;
    int preamble;
    for (int e = 0; e < 24; e++) begin
      body.delete();
      out.delete();
      if (e < 8) begin
        random_bytes(bytes, 8);
        put_literal(body, out, bytes, 0);
      end else begin
        random_block(block, out, $urandom_range(1, 200));
        while (block[0][7]) void'(block.pop_front());
        void'(block.pop_front());
        body = block;
      end
      preamble = out.size() + 100;
      form     = e % 8;
      case (form)
        0, 1, 2, 3: begin
          length = $urandom_range(13, 60);
          kept   = $urandom_range(0, length - 1);
          random_bytes(bytes, kept);
          if (form == 0) begin
            body.push_back(8'((length - 1) << 2));
          end else begin
            body.push_back(8'((59 + form) << 2));
            body.push_back(8'(length - 1));
            for (int k = 1; k < form; k++) body.push_back(8'h00);
          end
          foreach (bytes[k]) body.push_back(bytes[k]);
        end
        4: begin
          preamble = out.size() + 2;
          body.push_back(8'h0e);
          body.push_back(8'h01);
          body.push_back(8'h00);
        end
        5: begin
          body.push_back(8'hf4);
          body.push_back(8'h20);
        end
        6: begin
          body.push_back(8'h0e);
          body.push_back(8'h01);
        end
        default: begin
          body.push_back(8'h03 | 8'(($urandom_range(1, 8) - 1) << 2));
          body.push_back(8'h01);
          body.push_back(8'h00);
          body.push_back(8'h00);
        end
      endcase
      block.delete();
      put_varint(block, preamble);
      foreach (body[k]) block.push_back(body[k]);
      add_chunk(make_chunk($sformatf("tag fault %0d", e), block, 1'b0));
      length = block.size() + 4;
      for (int cut = 0; cut < length; cut++) begin
        add_truncated($sformatf("tag fault %0d cut %0d of %0d", e, cut, length), block, 1'b0, cut,
                      1'($urandom));
      end
    end
  endtask

  task automatic build_uncompressed();
    byte unsigned data[$];
    Chunk c;
    int lengths[$];
    for (int n = 1; n <= 100; n++) lengths.push_back(n);
    lengths.push_back(4096);
    lengths.push_back(65536);
    foreach (lengths[i]) begin
      random_bytes(data, lengths[i]);
      c = make_chunk($sformatf("uncompressed %0d", lengths[i]), data, 1'b1);
      c.has_generated = 1'b1;
      c.generated     = data;
      add_chunk(c);
    end
  endtask

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   rst;
  logic                   active;
  logic                   desc_valid;
  logic                   desc_ready;
  logic [SEQ_BITS-1:0]    desc_seq;
  logic [1:0]             desc_tid;
  logic                   desc_uncompressed;
  logic [LENGTH_BITS-1:0] desc_length;
  logic [4:0]             desc_offset;
  logic                   desc_crc_enable;
  logic                   desc_drop_errors;
  logic                   ib_wr_valid;
  logic [255:0]           ib_wr_data;
  logic [5:0]             ib_wr_bytes;
  logic                   ib_wr_truncated;
  logic                   ib_wr_credit;
  logic                   cmd_valid;
  command_t               cmd;
  logic                   credit_return;

  always #(PERIOD / 2) clk = ~clk;

  dcmp_tag_frontend #(
    .CREDITS (CREDITS)
  ) dut (
    .clk                    (clk),
    .receive_clk            (clk),
    .rst                    (rst),
    .active                 (active),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .desc_seq               (desc_seq),
    .desc_tid               (desc_tid),
    .desc_uncompressed      (desc_uncompressed),
    .desc_length            (desc_length),
    .desc_offset            (desc_offset),
    .desc_crc_enable        (desc_crc_enable),
    .desc_drop_errors       (desc_drop_errors),
    .ib_wr_valid            (ib_wr_valid),
    .ib_wr_data             (ib_wr_data),
    .ib_wr_bytes            (ib_wr_bytes),
    .ib_wr_truncated        (ib_wr_truncated),
    .ib_wr_credit           (ib_wr_credit),
    .cmd_valid              (cmd_valid),
    .cmd                    (cmd),
    .credit_return          (credit_return)
  );

  // --------------------------------------------------------------------------
  // Command checker
  // --------------------------------------------------------------------------

  int            check_index = 0;
  bit            in_chunk = 1'b0;
  int            next_position;
  byte unsigned  produced[$];
  int            data_commands;
  int            chunk_start_cycle;
  int            cycle = 0;
  int            measured_commands = 0;
  int            measured_tags = 0;
  int            measured_cycles = 0;
  int            measured_bytes = 0;
  int            all_commands = 0;
  int            all_tags = 0;
  bit            inject = 1'b0;

  task automatic check_segment(int position, int first, int last, bit copy, int offset, logic [127:0] data);
    for (int j = first; j < last; j++) begin
      if (!copy) begin
        produced.push_back(data[8 * j +: 8]);
      end else begin
        produced.push_back(produced[position + j - first - offset]);
      end
    end
  endtask

  task automatic check_command(command_t c);
    start_t s;
    end_t   e;
    Chunk   k;
    int     position;
    int     first;
    int     split;
    int     last;
    if (check_index >= chunks.size()) begin
      fail("command after the last chunk");
      return;
    end
    k = chunks[check_index];
    case (c.kind)
      KIND_START: begin
        s = start_t'(c);
        if (in_chunk) fail("start inside a chunk");
        if (s.seq != 5'(k.seq) || s.tid != 2'(k.tid) || s.uncompressed != k.uncompressed
            || s.crc_enable != k.crc_enable || s.drop_errors != k.drop_errors) begin
          fail($sformatf("start fields wrong on %s", k.name));
        end
        if (int'(s.out_length) != k.expect_length) begin
          fail($sformatf("start length %0d, expected %0d on %s", s.out_length, k.expect_length, k.name));
        end
        if ((k.cut >= 4) && (s.stored_crc != {k.payload[3], k.payload[2], k.payload[1], k.payload[0]})) begin
          fail($sformatf("stored CRC wrong on %s", k.name));
        end
        if (s.unused != '0) fail("start unused bits set");
        in_chunk          = 1'b1;
        next_position     = 0;
        data_commands     = 0;
        chunk_start_cycle = cycle;
        produced.delete();
      end

      KIND_DATA: begin
        if (!in_chunk) fail("data outside a chunk");
        first    = c.first_lane;
        split    = c.split_lane;
        last     = c.end_lane;
        position = 16 * c.half_row + first;
        data_commands++;
        if (!(first < split && split <= last && last <= 16)) begin
          fail($sformatf("lanes %0d %0d %0d on %s", first, split, last, k.name));
          return;
        end
        if (position != next_position) begin
          fail($sformatf("command at %0d, expected %0d on %s", position, next_position, k.name));
        end
        if (position + last - first > k.expect_length) begin
          fail($sformatf("output past the preamble on %s", k.name));
        end
        if (c.copy1 && (c.offset1 < split - first || c.offset1 > position)) begin
          fail($sformatf("segment 1 offset %0d for %0d bytes at %0d on %s", c.offset1, split - first,
                         position, k.name));
          return;
        end
        if (c.copy2 && (c.offset2 < last - first || c.offset2 > position + split - first)) begin
          fail($sformatf("segment 2 offset %0d for lanes %0d to %0d on %s", c.offset2, first, last,
                         k.name));
          return;
        end
        if (!c.copy2 && split == last && c.offset2 != 0) fail("empty segment 2 with offset");
        check_segment(position, first, split, c.copy1, c.offset1, c.data);
        check_segment(position + split - first, split, last, c.copy2, c.offset2, c.data);
        next_position = position + last - first;
      end

      KIND_END: begin
        e = end_t'(c);
        if (!in_chunk) fail("end outside a chunk");
        if (int'(e.cause) != (inject && check_index == 3 ? k.expect_cause ^ 1 : k.expect_cause)) begin
          fail($sformatf("cause %0d, expected %0d on %s", e.cause, k.expect_cause, k.name));
        end
        if (e.unused != '0) fail("end unused bits set");
        if (k.expect_cause == 0 && produced.size() != k.expect_length) begin
          fail($sformatf("produced %0d bytes, expected %0d on %s", produced.size(), k.expect_length, k.name));
        end
        foreach (produced[i]) begin
          if (i >= k.expect_data.size() || produced[i] != k.expect_data[i]) begin
            fail($sformatf("byte %0d wrong on %s", i, k.name));
            break;
          end
        end
        if (k.tags > 0) begin
          all_commands += data_commands;
          all_tags     += k.tags;
        end
        if (k.measure) begin
          measured_commands += data_commands;
          measured_tags     += k.tags;
          measured_cycles   += cycle - chunk_start_cycle;
          measured_bytes    += produced.size();
        end
        in_chunk = 1'b0;
        check_index++;
      end

      default: fail("unknown command kind");
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int           desc_index;
  int           row_index;
  int           row_byte;
  bit           row_done;
  bit           desc_taken;
  int           gap_percent;
  int           credit_delay_max;
  int           row_credits;
  int           credit_due[$];
  int           outstanding;
  int           write_wait;
  int           read_wait;
  int           seed;
  bit           row_taken;

  task automatic drive_row();
    Chunk k;
    int lane0;
    int count;
    k = chunks[row_index];
    lane0 = (row_byte == 0) ? k.offset : 0;
    count = k.cut - row_byte;
    if (count > 32 - lane0) count = 32 - lane0;
    for (int b = 0; b < 32; b++) ib_wr_data[8 * b +: 8] = 8'($urandom);
    for (int b = 0; b < count; b++) ib_wr_data[8 * (lane0 + b) +: 8] = k.payload[row_byte + b];
    ib_wr_bytes     = 6'(count);
    ib_wr_truncated = k.truncated && (row_byte + count == k.cut)
                   && !(k.empty_last_row && count > 0);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    inject = $test$plusargs("inject");
    void'($urandom(seed));

    build_errors();
    build_literals();
    build_copies();
    build_uncompressed();
    build_random(60, 2000);
    build_truncations();
    build_text(16384, 1'b1);
    build_text(65536, 1'b1);
    build_random(4, 65536);
    build_truncated_faults();
    $display("chunks %0d", chunks.size());

    rst                    = 1'b1;
    desc_valid             = 1'b0;
    ib_wr_valid            = 1'b0;
    ib_wr_data             = '0;
    ib_wr_bytes            = '0;
    ib_wr_truncated        = 1'b0;
    desc_seq               = '0;
    desc_tid               = '0;
    desc_uncompressed      = 1'b0;
    desc_length            = '0;
    desc_offset            = '0;
    desc_crc_enable        = 1'b0;
    desc_drop_errors       = 1'b0;
    credit_return          = 1'b0;
    repeat (8) @(negedge clk);
    rst = 1'b0;

    desc_index  = 0;
    row_index   = -1;
    row_done    = 1'b1;
    desc_taken  = 1'b0;
    outstanding = 0;
    write_wait  = 0;
    read_wait   = 0;
    row_credits = ROW_CREDITS;

    while (check_index < chunks.size() && cycle < 3000000) begin
      // traffic mode changes every 64 chunks
      gap_percent      = ((desc_index / 64) % 3 == 0) ? 0 : ((desc_index / 64) % 3 == 1) ? 30 : 70;
      credit_delay_max = ((desc_index / 32) % 4 == 0) ? 1 : ((desc_index / 32) % 4 == 1) ? 8 : 24;

      // credits return after a random delay, one pulse a cycle
      credit_return = 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit_return = 1'b1;
        outstanding--;
      end

      // descriptor, a one-cycle pulse while the ready is high
      if (desc_ready && desc_index < chunks.size() && row_done && $urandom_range(0, 99) >= gap_percent) begin
        desc_valid        = 1'b1;
        desc_seq          = 5'(chunks[desc_index].seq);
        desc_tid          = 2'(chunks[desc_index].tid);
        desc_uncompressed = chunks[desc_index].uncompressed;
        desc_length       = 17'(chunks[desc_index].length);
        desc_offset       = 5'(chunks[desc_index].offset);
        desc_crc_enable   = chunks[desc_index].crc_enable;
        desc_drop_errors  = chunks[desc_index].drop_errors;
        row_index         = desc_index;
        row_byte          = 0;
        row_done          = 1'b0;
      end

      #1;
      desc_taken = desc_valid;

      // rows, one-cycle pulses against the credits, from the cycle after the
      // descriptor
      if (!row_done && (desc_index > row_index) && (row_credits > 0)
          && $urandom_range(0, 99) >= gap_percent) begin
        drive_row();
        ib_wr_valid = 1'b1;
        row_credits--;
      end

      #1;
      row_taken = ib_wr_valid;
      if (ib_wr_credit) row_credits++;
      if (row_credits > ROW_CREDITS) fail("row credit returned twice");

      // neither side of the port waits more than one cycle
      write_wait = (dut.write_request && !dut.write_store && !dut.ring_full) ? write_wait + 1 : 0;
      read_wait  = (dut.read_want && !dut.read_grant) ? read_wait + 1 : 0;
      if (write_wait > 1) fail("write waited two cycles");
      if (read_wait > 1) fail("read waited two cycles");
      if (desc_valid && desc_ready && dut.state != 0 && !(dut.chunk_final && dut.ring_empty)) begin
        fail("descriptor taken before the chunk's input was read");
      end

      @(negedge clk);
      cycle++;

      if (desc_taken) begin
        desc_valid = 1'b0;
        desc_taken = 1'b0;
        desc_index++;
      end
      if (row_taken) begin
        row_byte = row_byte + ib_wr_bytes;
        if (ib_wr_truncated || (!chunks[row_index].truncated && row_byte == chunks[row_index].length)) begin
          row_done = 1'b1;
        end
        ib_wr_valid = 1'b0;
      end

      if (cmd_valid) begin
        outstanding++;
        if (outstanding > CREDITS) fail("more commands than credits");
        credit_due.push_back(cycle + $urandom_range(1, credit_delay_max));
        check_command(cmd);
      end
    end

    // drain and go idle
    repeat (200) begin
      credit_return = 1'b0;
      if (credit_due.size() > 0) begin
        void'(credit_due.pop_front());
        credit_return = 1'b1;
      end
      @(negedge clk);
    end
    credit_return = 1'b0;
    @(negedge clk);
    if (active) fail("front end still active after the last chunk");
    if (check_index != chunks.size()) begin
      fail($sformatf("finished %0d of %0d chunks, stopped in %s (state %0d)", check_index, chunks.size(),
                     chunks[check_index].name, dut.state));
    end

    $display("FIGURE commands_per_tag %0.3f", real'(measured_commands) / real'(measured_tags));
    $display("FIGURE text_output_bytes_per_cycle %0.3f", real'(measured_bytes) / real'(measured_cycles));
    $display("FIGURE text_tags %0d text_commands %0d text_cycles %0d", measured_tags, measured_commands,
             measured_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
      $error("unit test failed");
    end
    $finish;
  end

endmodule
