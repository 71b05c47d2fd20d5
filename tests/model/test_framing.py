# ----------------------------------------------------------------------------
# test_framing.py  Chunk types, causes, policy and output beats
# ----------------------------------------------------------------------------

import pytest

from model import snappy_model as model
from model.crc32c import masked_crc32c
from model.encoder import STREAM_ID, chunk

GOOD_BLOCK = bytes([0x0C, 0x0C]) + b"abcd" + bytes([0x11, 0x04])
GOOD_DATA  = b"abcdabcdabcd"


def compressed(block=GOOD_BLOCK, data=GOOD_DATA, crc=None):
    crc = masked_crc32c(data) if crc is None else crc
    return chunk(0x00, crc.to_bytes(4, "little") + block)


def config(word):
    return chunk(0x80, word.to_bytes(4, "little"))


def run_pages(pages, num_decoders=4, context=0):
    beats = []
    for page in pages:
        beats += model.page_beats(context, page)
    return model.run(beats, num_decoders)[context]


def causes(pages, num_decoders=4):
    return [cause for _, cause in run_pages(pages, num_decoders)]


# ----------------------------------------------------------------------------
# Chunk types
# ----------------------------------------------------------------------------

def test_dropped_types():
    page = (STREAM_ID + chunk(0xFE, bytes(5)) + chunk(0x81, b"x") + chunk(0xFD, bytes(100))
            + STREAM_ID + compressed() + chunk(0xFE, b""))
    assert run_pages([page]) == [(GOOD_DATA, 0)]


def test_uncompressed():
    data = b"plain bytes"
    page = STREAM_ID + chunk(0x01, masked_crc32c(data).to_bytes(4, "little") + data)
    assert run_pages([page]) == [(data, 0)]


@pytest.mark.parametrize("page, expected", [
    (compressed() + STREAM_ID,                              [1]),
    (chunk(0xFE, b"") + STREAM_ID + compressed(),           [1]),
    (chunk(0xFF, b"sNaPpZ") + compressed(),                 [1]),
    (STREAM_ID + compressed() + chunk(0xFF, b"sNaPp") + compressed(), [0, 1]),
    (STREAM_ID + chunk(0x02, b"abc") + compressed(),        [2, 0]),
    (STREAM_ID + chunk(0x7F, b"") + compressed(),           [2, 0]),
    (STREAM_ID + chunk(0x00, bytes(4)) + compressed(),      [3, 0]),
    (STREAM_ID + chunk(0x01, bytes(4)) + compressed(),      [3, 0]),
    (STREAM_ID + chunk(0x80, bytes(5)) + compressed(),      [7, 0]),
    (STREAM_ID + compressed()[:10],                         [4]),
    (STREAM_ID + compressed() + b"\x00\x01",                [0, 4]),
    (STREAM_ID + chunk(0xFE, bytes(9))[:8],                 [4]),
    (STREAM_ID + chunk(0x05, bytes(9))[:8],                 [2]),
    (STREAM_ID + compressed(GOOD_BLOCK[:-1] + b"\x05"),     [5]),
    (STREAM_ID + compressed(crc=1),                         [6]),
])
def test_causes(page, expected):
    assert causes([page]) == expected


def test_stream_id_fault_drops_rest_of_page_only():
    pages = [chunk(0xFE, b"") + STREAM_ID + compressed(), STREAM_ID + compressed()]
    assert run_pages(pages) == [(None, 1), (GOOD_DATA, 0)]


def test_truncation_starts_new_page():
    pages = [STREAM_ID + compressed()[:12], STREAM_ID + compressed()]
    assert run_pages(pages) == [(None, 4), (GOOD_DATA, 0)]


def test_length_limits():
    assert causes([STREAM_ID + chunk(0x00, bytes(3))[:4] + bytes(3) + compressed()]) == [3, 0]
    big = model.COMPRESSED_LENGTH[1] + 1
    header = bytes([0x00, big & 0xFF, (big >> 8) & 0xFF, big >> 16])
    assert causes([STREAM_ID + header + bytes(10)]) == [3]


# ----------------------------------------------------------------------------
# Headers cut by the page's end
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("cut", [1, 2, 3])
@pytest.mark.parametrize("chunk_type, expected", [
    (0x02, 2), (0x45, 2), (0x7F, 2),
    (0x00, 4), (0x01, 4), (0x80, 4), (0x81, 4), (0xFE, 4), (0xFF, 4),
])
def test_cut_header(chunk_type, cut, expected):
    page = STREAM_ID + compressed() + chunk(chunk_type, bytes(9))[:cut]
    assert causes([page]) == [0, expected]


@pytest.mark.parametrize("page, expected", [
    (b"\x00",         1),
    (b"\x01\x10",     1),
    (b"\x05\x09\x00", 1),
    (b"\x80\x04",     1),
    (b"\xfe\x00\x00", 1),
    (b"\xff",         4),
    (b"\xff\x06\x00", 4),
])
def test_cut_first_header(page, expected):
    assert causes([page]) == [expected]


@pytest.mark.parametrize("payload, expected", [
    (b"s",     4),
    (b"sNaPp", 4),
    (b"X",     1),
    (b"sNx",   1),
    (b"sNaPq", 1),
])
def test_cut_stream_id_payload(payload, expected):
    identifier = STREAM_ID[:4] + payload
    assert causes([identifier]) == [expected]
    assert causes([STREAM_ID + compressed() + identifier]) == [0, expected]


@pytest.mark.parametrize("word, cut", [
    (0x00000F04, 1),
    (0x00000F80, 1),
    (0x00001F00, 2),
    (0x00010F00, 3),
    (0x00000F00, 3),
])
def test_cut_config_word(word, cut):
    pages = [STREAM_ID + config(word)[:4 + cut], STREAM_ID + compressed(crc=0)]
    assert causes(pages) == [4, 6]


def test_cut_header_across_beats():
    page = STREAM_ID + chunk(0xFE, bytes(16)) + chunk(0x40, bytes(9))[:3]
    assert len(page) == model.BEAT_BYTES + 1
    pages = [page, b"\x00\x00", STREAM_ID + compressed()]
    assert run_pages(pages) == [(None, 2), (None, 1), (GOOD_DATA, 0)]


# ----------------------------------------------------------------------------
# CRC, policy and configuration
# ----------------------------------------------------------------------------

def test_crc_policy():
    bad = compressed(crc=0)
    page = (STREAM_ID + bad + config(0x0F03) + bad + config(0x0F00) + bad + compressed())
    assert run_pages([page]) == [(GOOD_DATA, 6), (None, 6), (GOOD_DATA, 0), (GOOD_DATA, 0)]


def test_config_faults_leave_word():
    bad = compressed(crc=0)
    page = STREAM_ID + config(0x0F00) + config(0x0F04) + bad + config(0x0000) + bad
    assert causes([page]) == [7, 0, 7, 0]


def test_config_mask_absent_decoders():
    bad = compressed(crc=0)
    page = STREAM_ID + config(0x0C00) + bad
    assert causes([page], num_decoders=2) == [7, 6]
    assert causes([page], num_decoders=4) == [0]


def test_config_stores_present_bits():
    block = model.Block(num_decoders=2)
    assert block.config.write(0x0E01) == 0
    assert block.config.decoder_mask == 0x2


def test_reset_values():
    config_state = model.Block(num_decoders=3).config
    assert (config_state.crc_enable, config_state.drop_errors, config_state.decoder_mask) == (1, 0, 7)


def test_config_applies_at_dispatch():
    bad = compressed(crc=0)
    beats = model.page_beats(0, STREAM_ID + bad + config(0x0F00) + bad)
    assert [cause for _, cause in model.run(beats)[0]] == [6, 0]


# ----------------------------------------------------------------------------
# Contexts and beats
# ----------------------------------------------------------------------------

def test_contexts_are_independent():
    beats = []
    zero = model.page_beats(0, STREAM_ID + compressed() + compressed())
    one = model.page_beats(1, compressed())
    for pair in zip(zero, one):
        beats += pair
    beats += zero[len(one):]
    outputs = model.run(beats)
    assert outputs[0] == [(GOOD_DATA, 0), (GOOD_DATA, 0)]
    assert outputs[1] == [(None, 1)]
    assert outputs[2] == [] and outputs[3] == []


def test_output_beats():
    data = bytes(range(70))
    beats = model.output_beats([(data, 0), (None, 5), (b"", 0), (data[:32], 6)])
    assert [(keep, last, user) for _, keep, last, user in beats] == [
        (32, 0, 0), (32, 0, 0), (6, 1, 0), (0, 1, 11), (0, 1, 0), (32, 1, 13)]
    assert beats[2][0] == data[64:] + bytes(26)
    assert model.tkeep(6) == 0x3F


def test_beat_rules():
    with pytest.raises(AssertionError):
        model.run([(0, bytes(31), False)])
