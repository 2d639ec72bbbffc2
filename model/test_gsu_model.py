"""Reference model self-test"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.gsu_model import (AVG, COUNT, COUNT_MAX, MASK64, MASK128, RESET, SUM,
                             Close, GroupResult, GsuModel, Record, addend_of,
                             config_beat, legal_order, row_beat, rows, run)


def value_beats(number):
    wrapped = number & MASK128
    return [(0, wrapped & MASK64), (0, wrapped >> 64)]


def test_open_closes_open_query():
    beats = [config_beat(5, SUM, 0)]
    beats += rows(5, [(100, 7, 0)])
    beats += [config_beat(6, AVG, 0)]
    beats += rows(6, [(1, 7, 0), (1, 7, 0)])
    beats += [config_beat(6, AVG, 1)]
    closes = run(beats)
    assert len(closes) == 2
    assert closes[0].beats() == [(0, 0x0000000100000007), (0, 100), (0, 0), (1, 0x40005)]
    assert closes[1].beats() == [(0, 0x0000000200000007), (0, 10000), (0, 0), (1, 0x40006)]


def test_avg_of_sum_beyond_38_digits():
    tag = 0x2ABCD
    group = 0x123
    entries = []
    for index in range(20000):
        if index % 2:
            entries.append((9 * 10 ** 33, group, 0))
        else:
            entries.append((9 * 10 ** 30, group, 3))
    beats = [config_beat(tag, AVG, 0)] + rows(tag, entries) + [config_beat(tag, AVG, 1)]
    beats += [config_beat(tag, SUM, 0)] + rows(tag, entries) + [config_beat(tag, SUM, 1)]
    closes = run(beats)
    assert len(closes) == 2

    # Average fits although the sum does not
    header = group | (1 << 13) | (20000 << 32)
    average = 90000000000000000000000000000000000000
    assert closes[0].beats() == [(0, header)] + value_beats(average) + [(1, tag | (1 << 18))]

    # Sum sets bit 127 and leaves the header bits clear
    total = 180000000000000000000000000000000000000
    assert total >> 127 == 1
    assert closes[1].beats() == [(0, header)] + value_beats(total) + [(1, tag | (1 << 18))]


def test_negative_half_way_rounding():
    tag = 77
    entries = [(-1, 0x020, 0)] + [(0, 0x020, 0)] * 31
    entries += [(1, 0x021, 0)] + [(0, 0x021, 0)] * 31
    entries += [(-1, 0x022, 0), (-1, 0x022, 0), (0, 0x022, 0)]
    beats = [config_beat(tag, AVG, 0)] + rows(tag, entries) + [config_beat(tag, AVG, 1)]
    closes = run(beats)
    groups = closes[0].groups

    # -10000 / 32 = -312.5 rounds to -313
    assert groups[0].beats == [(0, 0x020 | (0xFFFF << 16) | (32 << 32))] + value_beats(-313)
    assert value_beats(-313) == [(0, 0xFFFFFFFFFFFFFEC7), (0, 0xFFFFFFFFFFFFFFFF)]

    # 10000 / 32 = 312.5 rounds to 313
    assert groups[1].beats == [(0, 0x021 | (32 << 32))] + value_beats(313)

    # -20000 / 3 = -6666.67 rounds to -6667
    assert groups[2].beats == [(0, 0x022 | (0xFFFF << 16) | (3 << 32))] + value_beats(-6667)


def test_sum_beyond_144_bits():
    tag = 3
    largest = (1 << 127) - 1
    entries = [(largest, 9, 3)] * 66
    beats = [config_beat(tag, SUM, 0)] + rows(tag, entries) + [config_beat(tag, SUM, 1)]
    closes = run(beats)
    header, low, high = closes[0].groups[0].beats

    # 66000 x (2^127 - 1) lies between 2^143 and 2^144, so only the flush check sees it
    wrapped = -65072 * 2 ** 127 - 66000
    assert (header[1] >> 12) & 0x7 == 0b011
    assert header[1] >> 32 == 66
    assert (header[1] >> 16) & 0xFFFF == (wrapped >> 128) & 0xFFFF
    assert [low, high] == value_beats(wrapped)

    # Twice as many rows run past 2^144 and set the sticky bit
    record = Record()
    for _ in range(140):
        record.update(addend_of(largest, 3) & ((1 << 144) - 1))
    assert record.overflow == 1

    # Negative side
    entries = [(-(1 << 127), 10, 3)] * 66
    beats = [config_beat(tag, SUM, 0)] + rows(tag, entries) + [config_beat(tag, SUM, 1)]
    header = run(beats)[0].groups[0].beats[0][1]
    assert (header >> 12) & 1 == 1


def test_rows_before_open_are_dropped():
    beats = rows(3, [(5, 1, 0), (5, 2, 0)])
    beats += [config_beat(9, COUNT, 0)]
    beats += rows(9, [(4, 0x010, 0), (4, 0x010, 1)])
    beats += rows(8, [(4, 0x010, 0)])
    beats += [config_beat(0x3FFFF, SUM, 1)]
    beats += [config_beat(0x155, AVG, 1)]
    closes = run(beats)
    assert closes[0].beats() == [(0, 0x010 | (2 << 32)), (1, 9 | (1 << 18) | (3 << 32))]
    assert closes[1].beats() == [(1, 0x155)]


def test_open_after_empty_query():
    beats = [config_beat(1, SUM, 0), config_beat(2, SUM, 0)]
    beats += rows(1, [(1, 5, 0)])
    beats += [config_beat(2, COUNT, 1)]
    closes = run(beats)
    assert [close.beats() for close in closes] == [[(1, 1)], [(1, 2 | (1 << 32))]]


def test_reserved_aggregate_reads_as_sum():
    beats = [config_beat(4, 3, 0)] + rows(4, [(-7, 4095, 2)]) + [config_beat(4, 3, 1)]
    closes = run(beats)
    header = 4095 | (0xFFFF << 16) | (1 << 32)
    assert closes[0].beats() == [(0, header)] + value_beats(-700) + [(1, 4 | (1 << 18))]


def test_reset_discards_query():
    beats = [config_beat(2, SUM, 0)] + rows(2, [(1, 3, 0)]) + rows(7, [(1, 3, 0)])
    beats += [RESET, config_beat(2, SUM, 1)]
    closes = run(beats)
    assert [close.beats() for close in closes] == [[(1, 2)]]


def test_count_saturation():
    model = GsuModel()
    model.beat(*config_beat(1, AVG, 0))
    record = Record()
    record.count = COUNT_MAX
    model.preload(40, record)
    model.beat(*row_beat([(5, 40, 0, 1)]))
    close = model.close(1, AVG, 0)
    header = close.groups[0].beats[0][1]
    assert (header >> 12) & 0xF == 0b0100
    assert header >> 32 == COUNT_MAX
    assert close.groups[0].beats[1:] == value_beats(0)


def test_chunks_match_plain_sum():
    generator = random.Random(1)
    for _ in range(200):
        record = Record()
        total = 0
        for _ in range(generator.randint(1, 40)):
            value = generator.choice([generator.randint(-(1 << 127), (1 << 127) - 1),
                                      generator.randint(-3, 3),
                                      -(1 << 127), (1 << 127) - 1])
            code = generator.randint(0, 3)
            record.update(addend_of(value, code) & ((1 << 144) - 1))
            total += value * 10 ** code
            if -(1 << 143) <= total < (1 << 143):
                assert record.overflow == 0
            else:
                break
            assert record.value() == total


def test_legal_order():
    def group_beats(group):
        return [(0, group | (1 << 32)), (0, group), (0, 0)]

    groups = [GroupResult(group, group_beats(group)) for group in (1, 2, 9)]
    close = Close(6, SUM, 0, groups, (1, 6 | (3 << 18)))
    trailer = [close.trailer]
    assert legal_order(close, close.beats())[0]
    assert legal_order(close, group_beats(2) + group_beats(1) + group_beats(9) + trailer)[0]
    assert not legal_order(close, group_beats(9) + group_beats(2) + group_beats(1) + trailer)[0]
    assert not legal_order(close, group_beats(1) + group_beats(2) + trailer)[0]
    assert not legal_order(close, group_beats(1) + trailer + group_beats(2) + group_beats(9))[0]
    assert not legal_order(close, group_beats(1)[:2] + group_beats(2) + group_beats(1)[2:] + group_beats(9) + trailer)[0]
    assert not legal_order(close, group_beats(1) + group_beats(1) + group_beats(2) + group_beats(9) + trailer)[0]
    assert legal_order(close, group_beats(2) + group_beats(1)[:1], complete=False)[0]
    assert not legal_order(close, group_beats(9) + group_beats(1)[:1], complete=False)[0]


TESTS = [
    test_open_closes_open_query,
    test_avg_of_sum_beyond_38_digits,
    test_negative_half_way_rounding,
    test_sum_beyond_144_bits,
    test_rows_before_open_are_dropped,
    test_open_after_empty_query,
    test_reserved_aggregate_reads_as_sum,
    test_reset_discards_query,
    test_count_saturation,
    test_chunks_match_plain_sum,
    test_legal_order,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
            continue
        passed += 1
        print(f"PASS {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
