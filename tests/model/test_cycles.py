# ----------------------------------------------------------------------------
# test_cycles.py  Command counts on small hand-worked blocks
# ----------------------------------------------------------------------------

from model import cycles
from model.encoder import encode_copy, encode_literal, encode_varint


def block(size, *tags):
    return encode_varint(size) + b"".join(tags)


def test_effective_offset_doubling():
    assert [cycles.effective_offset(1, done) for done in (0, 1, 3, 7, 15)] == [1, 2, 4, 8, 16]
    assert [cycles.effective_offset(3, done) for done in (0, 2, 3, 9)] == [3, 3, 6, 12]


def test_one_literal_half_row():
    # one cycle to decode the tag, one command, chunk start and end
    counts = cycles.count_block(block(16, encode_literal(bytes(16))))
    assert (counts.tags, counts.pieces, counts.commands, counts.cycles) == (1, 1, 1, 4)


def test_second_segment_after_continuation():
    # literal of 20 ends in half-row 1, where a copy of 8 from bytes 0 to 7 follows it
    counts = cycles.count_block(block(28, encode_literal(bytes(20)), encode_copy(20, 8)))
    assert (counts.pieces, counts.segments, counts.commands) == (3, 3, 2)


def test_one_new_tag_per_command():
    # three short literals in one half-row take three commands
    counts = cycles.count_block(block(12, encode_literal(b"abcd"), encode_literal(b"efgh"),
                                      encode_literal(b"ijkl")))
    assert counts.commands == 3


def test_second_source_must_precede_first_byte():
    # the copy reads bytes 16 to 19, which the command's first segment writes
    counts = cycles.count_block(block(24, encode_literal(bytes(20)), encode_copy(4, 4)))
    assert counts.commands == 3
    assert counts.extra == {"second_source_late": 1}


def test_overlapped_copy_segments():
    # literal 1, copy offset 1 length 15: segments of 1, 2, 4 and 8 bytes, one a command
    counts = cycles.count_block(block(16, encode_literal(b"x"), encode_copy(1, 15)))
    assert counts.pieces == 2
    assert counts.segments == 5
    assert counts.commands == 5
    assert counts.extra == {"second_source_late": 3}


def test_long_copy_spans_half_rows():
    counts = cycles.count_block(block(100, encode_literal(bytes(36)), encode_copy(36, 64)))
    assert counts.pieces == 3 + 5
    assert counts.commands == 7


def test_history_and_window_reads():
    # copies of offset 100 come from the history, offset 300 from the window
    near = cycles.count_block(block(304, encode_literal(bytes(range(200)) + bytes(100)),
                                    encode_copy(100, 4)))
    far = cycles.count_block(block(304, encode_literal(bytes(range(200)) + bytes(100)),
                                   encode_copy(300, 4)))
    assert (near.window_reads, far.window_reads) == (0, 1)


def test_double_read():
    # offset 63 doubles to 126 for the copy's last byte, at 192, the start of half-row 12,
    # and the window serves it; the next copy, offset 150, needs another row pair
    counts = cycles.count_block(block(197, encode_literal(bytes(range(129))),
                                      encode_copy(63, 64), encode_copy(150, 4)))
    assert counts.window_reads == 2
    assert counts.double_read_cycles == 1


def test_workload_chunk_zero_figures():
    from model import encoder, workload
    counts = cycles.count_block(encoder.compress(workload.chunks()[0]))
    assert (counts.tags, counts.pieces, counts.commands, counts.cycles) == (9717, 13235, 9822, 9826)
