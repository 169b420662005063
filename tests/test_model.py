import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import prs_model as model  # noqa: E402
from prs_model import Action, Entry, ParseConfig, Table, exact, parse  # noqa: E402


def window_with(pairs):
    window = bytearray(64)
    for offset, values in pairs.items():
        window[offset:offset + len(values)] = bytes(values)
    return bytes(window)


def test_action_word_fields():
    assert Action(next_state=2, shift=10, extract_offset=14, length=8).word() == 0x838A02
    assert Action(final=True).word() == 1 << 24
    assert Action.from_word(0x838A02) == Action(2, 10, 14, 8, False)


def test_ternary_entry_sets_one_bit_per_accepted_value():
    table = Table({3: Entry((0x10, 0x22, 0x33), (0xFC, 0xFF, 0xFF), Action(1))})
    match = table.match_words()
    assert [value for value in range(256) if match[0][value]] == [0x10, 0x11, 0x12, 0x13]
    assert match[0][0x12] == 1 << 3
    assert match[1][0x22] == 1 << 3 and match[2][0x33] == 1 << 3
    writes = table.axi_writes()
    assert (0x1000 + 4 * 0x13, 8) in writes
    assert (0x1400 + 4 * 0x22, 8) in writes
    assert (0x2000 + 12, 1) in writes
    assert len(writes) == 4 + 1 + 1 + 1


def test_lowest_matching_entry_wins():
    table = Table({
        9: exact(1, 0xAB, 0xCD, Action(next_state=9, final=True)),
        4: Entry((1, 0xAB, 0), (0xFF, 0xFF, 0), Action(next_state=4, final=True)),
    })
    vector = parse(window_with({12: [0xAB, 0xCD]}), table, ParseConfig(1, 12, 4))
    assert (vector.state, vector.lookups, vector.end) == (4, 1, model.END_FINAL)


def test_three_lookups_extract_in_order():
    table = Table({
        0: exact(1, 0x08, 0x00, Action(2, 10, 14, 8)),
        1: exact(2, 0x40, 0x11, Action(3, 14, 12, 8)),
        2: exact(3, 0x12, 0xB5, Action(4, 14, 6, 8, True)),
    })
    window = window_with({26: range(1, 9), 34: range(0x21, 0x29), 42: range(0x41, 0x49),
                          12: [0x08, 0x00], 22: [0x40, 0x11], 36: [0x12, 0xB5]})
    vector = parse(window, table, ParseConfig(1, 12, 4))
    assert vector.data == window[26:34] + window[34:42] + window[42:50]
    assert (vector.state, vector.lookups, vector.end, vector.truncated) == (4, 3, 0, False)
    value = vector.value()
    assert value & 0xFF == 1 and (value >> 192) & 0xFF == 4 and (value >> 200) & 0xF == 3


def test_end_codes_and_limits():
    table = Table({0: exact(1, 0, 0, Action(1, 0, 60, 15))})
    window = window_with({60: [1, 2, 3, 4]})

    vector = parse(window, table, ParseConfig(1, 0, 0))
    assert (vector.lookups, vector.end) == (1, model.END_LIMIT)
    assert vector.data == bytes([1, 2, 3, 4, 0, 0, 0, 0])

    vector = parse(window, table, ParseConfig(1, 0, 15))
    assert (vector.lookups, vector.end, vector.truncated) == (8, model.END_LIMIT, True)
    assert len(vector.data) == 24

    vector = parse(window, table, ParseConfig(7, 63, 4))
    assert (vector.state, vector.lookups, vector.end) == (7, 0, model.END_OVERRUN)

    vector = parse(window, table, ParseConfig(2, 0, 4))
    assert (vector.state, vector.lookups, vector.end) == (2, 1, model.END_MISS)


def test_receive_bus_windows_and_counters():
    segments = [bytes([index]) * 32 for index in range(8)]
    ingress = model.Ingress()

    assert ingress.beat(0x8, 0x0, segments[0:4]) == []
    windows = ingress.beat(0x4, 0x9, segments[4:8])
    assert windows == [segments[3] + segments[4], segments[6] + segments[7]]

    assert ingress.beat(0xB, 0x9, segments[0:4]) == [segments[1] + segments[2]]
    counters = ingress.counters.values
    assert (counters["RX_STARTS"], counters["DROP_RUNT"], counters["DROP_EXTRA_START"]) == (5, 1, 1)
    assert counters["ERR_FRAMING"] == 0

    ingress.beat(0x0, 0x3, segments[0:4])
    ingress.beat(0x5, 0x8, segments[0:4])
    assert counters["ERR_FRAMING"] == 2

    ingress.beat(0x1, 0x0, segments[0:4])
    assert ingress.beat(0x1, 0x1, segments[0:4]) == []
    assert (counters["ERR_FRAMING"], counters["DROP_RUNT"], ingress.open) == (3, 2, False)


def test_odd_lengths_append_at_the_fill_position():
    table = Table({
        0: exact(1, 0xA1, 0x01, Action(2, 2, 2, 3)),
        1: exact(2, 0xA2, 0x02, Action(3, 0, 1, 5, True)),
    })
    window = window_with({0: [0xA1, 0x01], 2: [0xA2, 0x02], 4: range(0x10, 0x20)})
    vector = parse(window, table, ParseConfig(1, 0, 4))
    assert vector.data == window[2:5] + window[3:8]
    assert (vector.state, vector.lookups, vector.end) == (3, 2, model.END_FINAL)
