"""Sucrose-GSU reference model

Port-level model of the unit in plain integers. Feed it the accepted input
beats in order (and RESET where rst_n fell) and it returns, for each close,
the group and trailer beats that m_axis must carry. The order of groups
within a close is free across slices, so compare observed beats with
legal_order() rather than with the list as returned.
"""

import sys
from dataclasses import dataclass, field

# Field widths
LANE_BITS = 160
LANES = 4
GROUPS = 4096
SLICES = 8
CHUNKS = 9
CHUNK_BITS = 16
SUM_BITS = 144
TAG_MASK = (1 << 18) - 1
COUNT_MAX = (1 << 32) - 1
DROPPED_MAX = (1 << 32) - 1
DECIMAL_LIMIT = 10 ** 38

# Aggregates
SUM = 0
COUNT = 1
AVG = 2
RESERVED = 3

RESET = "RESET"

MASK16 = (1 << 16) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
MASK144 = (1 << SUM_BITS) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_half_away(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


@dataclass
class Record:
    chunks: list = field(default_factory=lambda: [0] * CHUNKS)
    carries: list = field(default_factory=lambda: [0] * CHUNKS)
    count: int = 0
    overflow: int = 0
    saturated: int = 0

    def update(self, addend):
        # Add chunks 0 to 7 with the carries saved by the last update
        parts = [(addend >> (CHUNK_BITS * i)) & MASK16 for i in range(CHUNKS)]
        old_carries = list(self.carries)
        for i in range(CHUNKS - 1):
            carry_in = old_carries[i - 1] if i > 0 else 0
            total = self.chunks[i] + parts[i] + carry_in
            self.chunks[i] = total & MASK16
            self.carries[i] = total >> 16

        # Add the signed top chunk and catch its 17-bit overflow
        top = signed((old_carries[8] << 16) | self.chunks[8], 17)
        total = top + signed(parts[8], 16) + old_carries[7]
        if total < -(1 << 16) or total >= (1 << 16):
            self.overflow = 1
        total &= (1 << 17) - 1
        self.chunks[8] = total & MASK16
        self.carries[8] = total >> 16

        # Count the row
        if self.count == COUNT_MAX:
            self.saturated = 1
        else:
            self.count += 1

    def value(self):
        total = 0
        for i in range(CHUNKS - 1):
            total += self.chunks[i] << (CHUNK_BITS * i)
            total += self.carries[i] << (CHUNK_BITS * (i + 1))
        top = signed((self.carries[8] << 16) | self.chunks[8], 17)
        return total + (top << 128)


@dataclass
class GroupResult:
    group: int
    beats: list


@dataclass
class Close:
    tag: int
    aggregate: int
    scale: int
    groups: list
    trailer: tuple

    def beats(self):
        ordered = []
        for result in self.groups:
            ordered.extend(result.beats)
        ordered.append(self.trailer)
        return ordered


def addend_of(value, code):
    return signed(value, 128) * (10 ** code)


def flush_record(group, record, aggregate):
    exact = record.value()
    overflow = record.overflow
    if exact < -(1 << 143) or exact >= (1 << 143):
        overflow = 1
    wrapped = signed(exact, SUM_BITS)
    beyond = 1 if abs(wrapped) >= DECIMAL_LIMIT else 0

    # Divide for AVG
    quotient = 0
    quotient_beyond = 0
    if aggregate == AVG:
        quotient = round_half_away(wrapped * 10 ** 4, record.count)
        quotient_beyond = 1 if abs(quotient) >= DECIMAL_LIMIT else 0

    # Build the header
    header = group
    header |= overflow << 12
    header |= beyond << 13
    header |= record.saturated << 14
    header |= quotient_beyond << 15
    header |= ((wrapped & MASK144) >> 128) << 16
    header |= record.count << 32
    beats = [(0, header)]

    # Add the value beats
    if aggregate == AVG:
        low = quotient & MASK128
        beats.append((0, low & MASK64))
        beats.append((0, low >> 64))
    elif aggregate != COUNT:
        low = wrapped & MASK128
        beats.append((0, low & MASK64))
        beats.append((0, low >> 64))
    return GroupResult(group, beats)


class GsuModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.records = {}
        self.query_open = False
        self.tag = 0
        self.scale = 0
        self.aggregate = SUM
        self.dropped = 0

    def preload(self, group, record):
        self.records[group] = record

    def close(self, tag, aggregate, scale):
        groups = []
        for group in sorted(self.records):
            record = self.records[group]
            if record.count != 0:
                groups.append(flush_record(group, record, aggregate))
        trailer = (tag & TAG_MASK) | (len(groups) << 18) | (self.dropped << 32)
        self.records = {}
        self.dropped = 0
        self.query_open = False
        return Close(tag, aggregate, scale, groups, (1, trailer))

    def beat(self, tuser, tdata):
        closes = []

        # Configuration beat
        if tuser & 1:
            lane = tdata & ((1 << LANE_BITS) - 1)
            scale = lane & 0x3F
            aggregate = (lane >> 6) & 3
            if aggregate == RESERVED:
                aggregate = SUM
            flush = (lane >> 8) & 1
            tag = (lane >> 142) & TAG_MASK
            if flush:
                if self.query_open:
                    closes.append(self.close(self.tag, self.aggregate, self.scale))
                else:
                    closes.append(self.close(tag, aggregate, scale))
            else:
                if self.query_open:
                    closes.append(self.close(self.tag, self.aggregate, self.scale))
                self.query_open = True
                self.tag = tag
                self.scale = scale
                self.aggregate = aggregate
            return closes

        # Row lanes
        for k in range(LANES):
            if not (tuser >> (k + 1)) & 1:
                continue
            lane = (tdata >> (LANE_BITS * k)) & ((1 << LANE_BITS) - 1)
            tag = (lane >> 142) & TAG_MASK
            if not self.query_open or tag != self.tag:
                self.dropped = min(self.dropped + 1, DROPPED_MAX)
                continue
            group = (lane >> 128) & 0xFFF
            code = (lane >> 140) & 3
            record = self.records.setdefault(group, Record())
            record.update(addend_of(lane & MASK128, code) & MASK144)
        return closes


def run(items):
    """Replay beats and RESET markers, returning every close in order."""
    model = GsuModel()
    closes = []
    for item in items:
        if item == RESET:
            model.reset()
            continue
        tuser, tdata = item
        closes.extend(model.beat(tuser, tdata))
    return closes


def legal_order(close, observed, complete=True):
    """Return (True, "") when observed is a legal ordering of the close.

    With complete=False a legal prefix is accepted, for a close cut off by
    a reset.
    """
    expected = {result.group: result.beats for result in close.groups}
    last_in_slice = {}
    seen = set()
    position = 0
    while position < len(observed):
        tlast, data = observed[position]

        # Trailer
        if tlast:
            if observed[position] != close.trailer:
                return False, f"beat {position}: trailer {data:016x}, expected {close.trailer[1]:016x}"
            if position != len(observed) - 1:
                return False, f"beat {position}: trailer is not the last beat"
            missing = sorted(set(expected) - seen)
            if missing:
                return False, f"trailer before groups {missing}"
            return True, ""

        # Group header and its value beats
        group = data & 0xFFF
        if group not in expected:
            return False, f"beat {position}: header {data:016x} for group {group}, which the model does not emit"
        if group in seen:
            return False, f"beat {position}: group {group} emitted twice"
        slice_index = group % SLICES
        if slice_index in last_in_slice and last_in_slice[slice_index] > group:
            return False, f"beat {position}: group {group} after group {last_in_slice[slice_index]} of the same slice"
        beats = expected[group]
        for offset, beat in enumerate(beats):
            if position + offset >= len(observed):
                if complete:
                    return False, f"group {group} cut short"
                return True, ""
            if observed[position + offset] != beat:
                got = observed[position + offset]
                return False, (f"beat {position + offset}: group {group} beat {offset} is "
                               f"({got[0]}, {got[1]:016x}), expected ({beat[0]}, {beat[1]:016x})")
        seen.add(group)
        last_in_slice[slice_index] = group
        position += len(beats)

    if complete:
        return False, "no trailer"
    return True, ""


# Beat builders for tests and scripts
def row_lane(value, group, code, tag):
    return (value & MASK128) | (group << 128) | (code << 140) | ((tag & TAG_MASK) << 142)


def row_beat(lanes):
    tuser = 0
    tdata = 0
    for k, lane in enumerate(lanes):
        if lane is None:
            continue
        tuser |= 1 << (k + 1)
        tdata |= row_lane(*lane) << (LANE_BITS * k)
    return (tuser, tdata)


def config_beat(tag, aggregate, flush, scale=0):
    lane = scale | (aggregate << 6) | (flush << 8) | ((tag & TAG_MASK) << 142)
    return (1, lane)


def rows(tag, entries):
    beats = []
    for start in range(0, len(entries), LANES):
        lanes = [(value, group, code, tag) for value, group, code in entries[start:start + LANES]]
        beats.append(row_beat(lanes))
    return beats


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        from model.test_gsu_model import main
        sys.exit(main())
    print("usage: python3 -m model.gsu_model --self-test")
    sys.exit(2)
