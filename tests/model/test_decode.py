# ----------------------------------------------------------------------------
# test_decode.py  Snappy blocks decoded by hand
# ----------------------------------------------------------------------------

import pytest

from model.snappy_model import CAUSE_DECODE, CAUSE_NONE, CAUSE_TRUNCATED, decode_block


def decode(block):
    return decode_block(block, len(block))


# ----------------------------------------------------------------------------
# Good blocks
# ----------------------------------------------------------------------------

def test_literal_and_short_copy():
    # preamble 12, literal "abcd", copy length 8 offset 4
    block = bytes([0x0C, 0x0C]) + b"abcd" + bytes([0x11, 0x04])
    assert decode(block) == (b"abcdabcdabcd", CAUSE_NONE)


def test_overlapped_copy():
    # preamble 10, literal "x", copy length 9 offset 1 with a 2-byte offset
    block = bytes([0x0A, 0x00]) + b"x" + bytes([0x22, 0x01, 0x00])
    assert decode(block) == (b"x" * 10, CAUSE_NONE)


def test_overlapped_copy_period_three():
    block = bytes([0x0B, 0x08]) + b"abc" + bytes([0x11, 0x03])
    assert decode(block) == (b"abcabcabcab", CAUSE_NONE)


def test_one_byte_length_literal():
    # 70 bytes: tag 0xf0, length code 69
    data = bytes(range(70))
    block = bytes([70, 0xF0, 69]) + data
    assert decode(block) == (data, CAUSE_NONE)


def test_two_byte_preamble_and_four_byte_offset():
    # preamble 200 = 0xc8 0x01, literal of 8, three copy-4 tags of length 64 offset 8
    data = b"01234567"
    block = bytes([0xC8, 0x01, 0x1C]) + data
    block += bytes([0xFF, 0x08, 0, 0, 0]) * 3
    assert decode(block) == (data * 25, CAUSE_NONE)


def test_empty_block():
    assert decode(b"\x00") == (b"", CAUSE_NONE)


# ----------------------------------------------------------------------------
# Malformed blocks
# ----------------------------------------------------------------------------

MALFORMED = {
    "preamble of four bytes":   b"\x80\x80\x80\x00",
    "preamble over 65536":      b"\x81\x80\x04\x00x",
    "preamble cut":             b"\x80",
    "literal past end":         b"\x08\x0cab",
    "length field past end":    b"\x08\xf0",
    "copy offset past end":     b"\x08\x0cabcd\x02\x04",
    "offset zero":              b"\x08\x0cabcd\x01\x00",
    "offset past output":       b"\x08\x0cabcd\x01\x05",
    "copy-4 offset past output": b"\x08\x0cabcd\x03\x00\x00\x01\x00",
    "output too long":          b"\x07\x0cabcd\x01\x04",
    "output too short":         b"\x09\x0cabcd\x01\x04",
    "tag after full output":    b"\x04\x0cabcd\x00e",
    "no tags":                  b"\x01",
}


@pytest.mark.parametrize("name", sorted(MALFORMED))
def test_malformed(name):
    assert decode(MALFORMED[name]) == (None, CAUSE_DECODE)


def test_truncated_before_fault():
    block = b"\x08\x0cabcd\x01\x05"
    assert decode_block(block[:5], len(block)) == (None, CAUSE_TRUNCATED)


def test_fault_before_truncation():
    block = b"\x08\x0cabcd\x01\x05\x00\x00"
    assert decode_block(block[:8], len(block)) == (None, CAUSE_DECODE)


def test_tag_past_declared_end_is_a_fault_when_cut():
    # the literal claims 4 bytes but the chunk holds 2; the page ends after the tag
    block = b"\x08\x0cab"
    assert decode_block(block[:2], len(block)) == (None, CAUSE_DECODE)
