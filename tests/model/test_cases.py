# ----------------------------------------------------------------------------
# test_cases.py  Vector files match their generator
# ----------------------------------------------------------------------------

import os

import pytest

from model import make_cases, snappy_model

CASES_FOLDER = os.path.join(os.path.dirname(__file__), "..", "cases")


def test_word_layout():
    word = make_cases.input_word(2, bytes([0xAB, 0xCD]), True)
    assert len(word) == 68
    assert word.startswith("2102")
    assert word.endswith("cdab")
    word = make_cases.output_word(3, bytes([0x11]) + bytes(31), 1, 1, 0x0B)
    assert len(word) == 70
    assert word.startswith("310b01")
    assert word.endswith("11")


def read_input(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            tid, last, count = int(line[0], 16), int(line[1], 16), int(line[2:4], 16)
            data = bytes(reversed(bytes.fromhex(line[4:68])))[:count]
            beats.append((tid, data, bool(last)))
    return beats


def test_committed_files_are_current(tmp_path):
    for make in make_cases.CASES:
        case = make()
        make_cases.write_case(case, str(tmp_path))
        for suffix in (".in.hex", ".out.hex", ".meta"):
            name = case.name + suffix
            with open(os.path.join(CASES_FOLDER, name)) as committed:
                with open(tmp_path / name) as fresh:
                    assert committed.read() == fresh.read(), name


def test_inputs_decode_to_outputs():
    case = make_cases.case_framing_errors()
    beats = read_input(os.path.join(CASES_FOLDER, case.name + ".in.hex"))
    outputs = snappy_model.run(beats)
    lines = []
    for context in range(4):
        for beat in snappy_model.output_beats(outputs[context]):
            lines.append(make_cases.output_word(context, *beat))
    with open(os.path.join(CASES_FOLDER, case.name + ".out.hex")) as handle:
        assert handle.read().split() == lines


def test_size_budget():
    total = sum(os.path.getsize(os.path.join(CASES_FOLDER, name))
                for name in os.listdir(CASES_FOLDER))
    assert total < 3 * 1024 * 1024


def test_written_causes_are_checked():
    case = make_cases.case_basic()
    case.causes[0] = [5]
    with pytest.raises(AssertionError):
        case.expected()
