# ----------------------------------------------------------------------------
# test_encoder.py  Encoder, framer and workload round trips
# ----------------------------------------------------------------------------

import pytest

from model import encoder, snappy_model, workload
from model.crc32c import crc32c, masked_crc32c

# frozen figures of the workload document, chunk 0 to 15
BLOCK_BYTES = [32737, 32676, 32968, 32866, 32657, 32669, 32634, 32959,
               32752, 32915, 32691, 32786, 32807, 32890, 32920, 32661]
BLOCK_CRC0  = 0xEC62F3B9
PAGE_BYTES  = [130995, 131192, 131255, 131314]


@pytest.fixture(scope="module")
def chunks():
    return workload.chunks()


def test_tag_encodings_by_hand():
    assert encoder.encode_literal(b"abcd") == b"\x0cabcd"
    assert encoder.encode_literal(bytes(61))[:2] == b"\xf0\x3c"
    assert encoder.encode_literal(bytes(300))[:3] == b"\xf4\x2b\x01"
    assert encoder.encode_copy(4, 8) == b"\x11\x04"
    assert encoder.encode_copy(0x7FF, 11) == b"\xfd\xff"
    assert encoder.encode_copy(2048, 4) == b"\x0e\x00\x08"
    assert encoder.encode_copy(5, 64) == b"\xfe\x05\x00"
    assert encoder.encode_varint(65536) == b"\x80\x80\x04"


def test_greedy_block_by_hand():
    # match found at 4 against 0, extended to 8 bytes, then the tail literal
    assert encoder.compress(b"abcdabcdabcdXY") == b"\x0e\x0cabcd\x11\x04\x04XY"


def test_generator_start(chunks):
    assert chunks[0][:36] == b"fhjcziwt lbebuljwg vtjaftr ecqzdtov\n"
    assert all(len(part) == encoder.CHUNK_BYTES for part in chunks)


def test_workload_ratio(chunks):
    blocks = [encoder.compress(part) for part in chunks]
    assert [len(block) for block in blocks] == BLOCK_BYTES
    assert crc32c(blocks[0]) == BLOCK_CRC0
    ratio = len(chunks) * encoder.CHUNK_BYTES / sum(BLOCK_BYTES)
    assert abs(ratio - 2.0) <= 0.05


def test_workload_round_trip(chunks):
    pages = workload.pages()
    assert [len(page) for page in pages] == PAGE_BYTES
    beats = []
    for context, page in enumerate(pages):
        beats += snappy_model.page_beats(context, page)
    outputs = snappy_model.run(beats)
    for context in range(4):
        assert outputs[context] == [(part, 0) for part in chunks[context::4]]


def test_random_data_round_trip():
    rng = workload.Xorshift32(0x1234567)
    for size in (1, 3, 4, 5, 17, 1000, 65536):
        data = bytes(rng.next() % 7 + 0x61 for _ in range(size))
        block = encoder.compress(data)
        assert snappy_model.decode_block(block, len(block)) == (data, 0)


def test_incompressible_goes_uncompressed():
    rng = workload.Xorshift32(99)
    data = bytes(rng.next() & 0xFF for _ in range(5000))
    framed = encoder.data_chunk(data)
    assert framed[0] == 0x01
    assert framed[4:8] == masked_crc32c(data).to_bytes(4, "little")
