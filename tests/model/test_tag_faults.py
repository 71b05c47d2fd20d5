# ----------------------------------------------------------------------------
# test_tag_faults.py  Tag faults against a page's end
# ----------------------------------------------------------------------------

import pytest

from model import snappy_model as model
from model.encoder import STREAM_ID, chunk
from model.snappy_model import CAUSE_DECODE, CAUSE_TRUNCATED, decode_block

LITERAL = bytes([0x1C]) + bytes(range(1, 9))


def cut_causes(block):
    """Cause of the block cut after each count of its bytes, and whole."""
    return [decode_block(block[:cut], len(block))[1] for cut in range(len(block) + 1)]


def expect(block, first_fault, cause_before=CAUSE_TRUNCATED):
    """Cause 4 for page ends before byte `first_fault` arrives, 5 from there on."""
    expected = [cause_before] * (first_fault + 1) + [CAUSE_DECODE] * (len(block) - first_fault)
    expected[-1] = CAUSE_DECODE
    return expected


# ----------------------------------------------------------------------------
# Page of the interface specification's rule
# ----------------------------------------------------------------------------

def test_literal_past_chunk_end_in_cut_page():
    # literal of 30 at byte 28 with 12 bytes left in the chunk; page ends at 33
    block = bytes([0x64]) + LITERAL + bytes([0x74]) + bytes(12)
    page = STREAM_ID + chunk(0x00, bytes(4) + block)
    assert len(page) == 41
    page = page[:34]
    beats = model.page_beats(0, page)
    assert [len(data) for _, data, _ in beats] == [32, 2]
    outputs = model.run(beats)[0]
    assert outputs == [(None, CAUSE_DECODE)]
    assert model.output_beats(outputs) == [(bytes(32), 0, 1, 0x0B)]


# ----------------------------------------------------------------------------
# Every page end from the byte that shows the fault
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("header", [
    bytes([0x74]),
    bytes([0xF0, 29]),
    bytes([0xF4, 29, 0]),
])
def test_literal_past_end(header):
    block = bytes([0x64]) + LITERAL + header + bytes(12)
    # the literal's last length byte shows the fault
    assert cut_causes(block) == expect(block, 9 + len(header))


@pytest.mark.parametrize("tag", [0x0E, 0x05, 0x0F])
def test_copy_over_preamble_at_tag(tag):
    # preamble 10 and 8 literal bytes: a copy of 4 or more shows the fault
    block = bytes([0x0A]) + LITERAL + bytes([tag, 0x04, 0x00, 0x00, 0x00])
    assert cut_causes(block) == expect(block, 10)


def test_literal_length_bytes_past_end():
    # chunk of 16 bytes, tag 0xf4 as its second-to-last byte
    block = bytes([0x64]) + LITERAL + bytes([0xF4, 0x05])
    assert len(block) + 4 == 16
    assert cut_causes(block) == expect(block, 10)


@pytest.mark.parametrize("tail", [
    bytes([0x0E, 0x04]),
    bytes([0x0F, 0x04, 0x00, 0x00]),
    bytes([0x0D]),
])
def test_copy_offset_past_end(tail):
    block = bytes([0x64]) + LITERAL + tail
    assert cut_causes(block) == expect(block, 10)


# ----------------------------------------------------------------------------
# Faults that need the bytes after the tag
# ----------------------------------------------------------------------------

def test_offset_fault_at_last_offset_byte():
    # offset 0 in a 2-byte field, inside the chunk: cause 4 until byte 12 arrives
    block = bytes([0x64]) + LITERAL + bytes([0x0E, 0x00, 0x00]) + bytes([0x00] * 3)
    assert cut_causes(block)[:14] == [CAUSE_TRUNCATED] * 13 + [CAUSE_DECODE]


def test_literal_over_preamble_at_last_length_byte():
    # 2-byte length of 200 against a preamble of 20, inside the chunk
    block = bytes([20]) + LITERAL + bytes([0xF4, 199, 0]) + bytes(200)
    assert cut_causes(block)[:14] == [CAUSE_TRUNCATED] * 13 + [CAUSE_DECODE]


def test_literal_inside_chunk_cut():
    block = bytes([0x64]) + LITERAL + bytes([0x74]) + bytes(30) + bytes([0x00] * 2)
    causes = cut_causes(block)
    assert causes[:len(block)] == [CAUSE_TRUNCATED] * len(block)
    assert causes[-1] == CAUSE_DECODE
