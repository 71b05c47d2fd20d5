# ----------------------------------------------------------------------------
# encoder.py  Greedy Snappy encoder and page framer
# ----------------------------------------------------------------------------

from model.crc32c import masked_crc32c

# ----------------------------------------------------------------------------
# Encoder constants
# ----------------------------------------------------------------------------

HASH_BITS       = 14
HASH_MULTIPLIER = 0x1E35A7BD
MAX_COPY        = 64
MAX_OFFSET      = 65535
CHUNK_BYTES     = 65536

STREAM_ID = bytes([0xFF, 0x06, 0x00, 0x00]) + b"sNaPpY"


def load32(data, position):
    return (data[position]
            | (data[position + 1] << 8)
            | (data[position + 2] << 16)
            | (data[position + 3] << 24))


def hash32(value):
    return ((value * HASH_MULTIPLIER) & 0xFFFFFFFF) >> (32 - HASH_BITS)


# ----------------------------------------------------------------------------
# Tag encodings
# ----------------------------------------------------------------------------

def encode_varint(value):
    out = bytearray()
    while value >= 0x80:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def encode_literal(data):
    length = len(data)
    assert 1 <= length <= 65536
    code = length - 1
    if code < 60:
        head = bytes([code << 2])
    elif code < 0x100:
        head = bytes([60 << 2, code])
    elif code < 0x10000:
        head = bytes([61 << 2, code & 0xFF, code >> 8])
    else:
        head = bytes([62 << 2, code & 0xFF, (code >> 8) & 0xFF, code >> 16])
    return head + bytes(data)


def encode_copy(offset, length):
    assert 1 <= offset <= MAX_OFFSET and 4 <= length <= MAX_COPY
    if length <= 11 and offset < 2048:
        return bytes([0x01 | ((length - 4) << 2) | ((offset >> 8) << 5),
                      offset & 0xFF])
    return bytes([0x02 | ((length - 1) << 2), offset & 0xFF, offset >> 8])


# ----------------------------------------------------------------------------
# Greedy block compressor
# ----------------------------------------------------------------------------

def compress_tags(data):
    """Return the tag list of one block as ('L', start, length) and ('C', offset, length)."""
    size = len(data)
    table = [-1] * (1 << HASH_BITS)
    tags = []
    literal_start = 0
    position = 0

    while position + 4 <= size:
        value = load32(data, position)
        slot = hash32(value)
        candidate = table[slot]
        table[slot] = position

        if (candidate >= 0
                and position - candidate <= MAX_OFFSET
                and load32(data, candidate) == value):
            if literal_start < position:
                tags.append(("L", literal_start, position - literal_start))
            length = 4
            while (position + length < size
                   and length < MAX_COPY
                   and data[candidate + length] == data[position + length]):
                length += 1
            tags.append(("C", position - candidate, length))
            position += length
            literal_start = position
        else:
            position += 1

    if literal_start < size:
        tags.append(("L", literal_start, size - literal_start))
    return tags


def compress(data):
    assert len(data) <= CHUNK_BYTES
    out = bytearray(encode_varint(len(data)))
    for kind, first, length in compress_tags(data):
        if kind == "L":
            out += encode_literal(data[first:first + length])
        else:
            out += encode_copy(first, length)
    return bytes(out)


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

def chunk(chunk_type, payload):
    length = len(payload)
    return bytes([chunk_type, length & 0xFF, (length >> 8) & 0xFF, length >> 16]) + payload


def data_chunk(data):
    """Compressed chunk unless the block is not smaller than the data."""
    crc = masked_crc32c(data).to_bytes(4, "little")
    block = compress(data)
    if len(block) < len(data):
        return chunk(0x00, crc + block)
    return chunk(0x01, crc + bytes(data))


def frame_page(chunks):
    page = bytearray(STREAM_ID)
    for data in chunks:
        page += data_chunk(data)
    return bytes(page)
