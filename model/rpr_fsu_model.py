#!/usr/bin/env python3
"""Reference model of rpr_fsu at the level of its ports and registers.

The rules follow the interface chapter of the specification (frame format,
hashes, receive decision, sequence window, add path, copy path and
configuration network).
"""

import argparse
import sys
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1

RULE_TRANSIT = 8
RULE_NAMES = {
    1: "short",
    2: "header_error",
    3: "ttl_zero",
    4: "source_strip",
    5: "duplicate",
    6: "destination_strip",
    7: "ttl_expired",
    8: "transit",
}

# ringlet counter indices
RECEIVED = 0
TRANSIT = 1
COPIED = 2
COPY_DROP = 3
SHORT = 4
HEADER_ERROR = 5
TTL_ZERO = 6
SOURCE_STRIP = 7
DUPLICATE = 8
DESTINATION_STRIP = 9
TTL_EXPIRED = 10
STATION_MISS = 11
HOP_MISMATCH = 12
RINGLET_COUNTERS = 13

RULE_COUNTER = {
    1: SHORT,
    2: HEADER_ERROR,
    3: TTL_ZERO,
    4: SOURCE_STRIP,
    5: DUPLICATE,
    6: DESTINATION_STRIP,
    7: TTL_EXPIRED,
    8: TRANSIT,
}

# client counter indices
ADD_RINGLET0 = 0
ADD_RINGLET1 = 1
ADD_DISCARDED = 2
COPY_SENT = 3
CLIENT_COUNTERS = 4

# configuration targets and widths
TARGET_REGISTERS = 0
TARGET_STATION = (1, 2)
TARGET_WINDOW = (3, 4)
TARGET_FILTER = 5
TARGET_COUNTERS = (6, 7)
TARGET_CLIENT_COUNTERS = 8
TARGET_WORDS = {0: 1, 1: 4, 2: 4, 3: 2, 4: 2, 5: 2, 6: 2, 7: 2, 8: 2}

OPCODE_WRITE = 1
OPCODE_READ = 2

REGISTER_STATION_HIGH = 0
REGISTER_STATION_MIDDLE = 1
REGISTER_STATION_LOW = 2
REGISTER_STATION_COUNT = 3
REGISTER_CLEAVE_POINT = 4
REGISTER_CONTROL = 5
REGISTER_STATUS = 6
REGISTER_COUNT = 7


# header check and hashes

def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def header_check(beat0, beat1):
    return crc16(beat0.to_bytes(8, "big") + beat1.to_bytes(8, "big"))


def fold(address):
    return ((address >> 32) ^ (address >> 16) ^ address) & 0xFFFF


def station_index(source):
    folded = fold(source)
    return ((folded >> 8) ^ folded) & 0xFF


def filter_word(destination):
    folded = fold(destination)
    return ((folded >> 8) ^ folded) & 0xFF


def filter_bit(destination):
    folded = fold(destination)
    return ((folded >> 8) ^ folded) & 0x1F


def payload(frame_id, index):
    """Payload beat of a test frame, shared with the testbench."""
    value = (frame_id * 0x9E3779B97F4A7C15 + index * 0xC2B2AE3D27D4EB4F) & MASK64
    return value ^ (value >> 29)


# header fields

@dataclass
class Header:
    ttl: int = 0
    base_control: int = 0
    destination: int = 0
    source: int = 0
    ttl_base: int = 0
    extended_control: int = 0
    header_check: int = 0
    sequence: int = 0
    low_payload: int = 0

    def beats(self):
        beat0 = (self.ttl << 56) | (self.base_control << 48) | self.destination
        beat1 = (self.source << 16) | (self.ttl_base << 8) | self.extended_control
        beat2 = (self.header_check << 48) | (self.sequence << 32) | self.low_payload
        return [beat0, beat1, beat2]

    def seal(self):
        beat0, beat1, _ = self.beats()
        self.header_check = header_check(beat0, beat1)
        return self


def parse_header(beats):
    padded = list(beats[:3]) + [0] * (3 - min(3, len(beats)))
    beat0, beat1, beat2 = padded
    return Header(
        ttl=beat0 >> 56,
        base_control=(beat0 >> 48) & 0xFF,
        destination=beat0 & ((1 << 48) - 1),
        source=beat1 >> 16,
        ttl_base=(beat1 >> 8) & 0xFF,
        extended_control=beat1 & 0xFF,
        header_check=beat2 >> 48,
        sequence=(beat2 >> 32) & 0xFFFF,
        low_payload=beat2 & 0xFFFFFFFF,
    )


@dataclass
class Frame:
    beats: list
    last_bytes: int = 0
    frame_id: int = 0

    @staticmethod
    def build(header, length, frame_id, last_bytes=0):
        header_beats = header.beats()
        beats = [header_beats[index] if index < 3 else payload(frame_id, index) for index in range(length)]
        return Frame(beats, last_bytes, frame_id)


def is_flood(header):
    return ((header.extended_control >> 5) & 3) != 0


def is_multicast(header):
    return not is_flood(header) and ((header.destination >> 40) & 1) == 1


# sequence window

def window_test(entry, sequence):
    """Return (accepted, new entry) for a window entry and a received sequence number."""
    last_sequence = entry >> 16
    seen = entry & 0xFFFF
    ahead = (sequence - last_sequence) % 65536
    if ahead == 0:
        return False, entry
    if ahead < 32768:
        seen = 1 if ahead >= 16 else ((seen << ahead) | 1) & 0xFFFF
        return True, (sequence << 16) | seen
    behind = 65536 - ahead
    if behind <= 15 and not (seen >> behind) & 1:
        return True, (last_sequence << 16) | seen | (1 << behind)
    return False, entry


# configuration and tables

@dataclass
class State:
    registers: list = field(default_factory=lambda: [0] * REGISTER_COUNT)
    station: list = field(default_factory=lambda: [[0] * 256 for _ in range(2)])
    window: list = field(default_factory=lambda: [[0] * 256 for _ in range(2)])
    group_filter: list = field(default_factory=lambda: [0] * 256)
    ringlet_counters: list = field(default_factory=lambda: [[0] * RINGLET_COUNTERS for _ in range(2)])
    client_counters: list = field(default_factory=lambda: [0] * CLIENT_COUNTERS)

    # A duplicate sent on is counted as duplicate, and the interface chapter does not say
    # whether it is also counted as transit, so the transit counter is bounded, not exact.
    duplicate_transit: list = field(default_factory=lambda: [0, 0])

    def transit_bounds(self, ringlet):
        low = self.ringlet_counters[ringlet][TRANSIT]
        return low, (low + self.duplicate_transit[ringlet]) & 0xFFFFFFFF

    @property
    def station_address(self):
        high, middle, low = self.registers[0:3]
        return (high << 32) | (middle << 16) | low

    @property
    def configured(self):
        return self.registers[REGISTER_CONTROL] & 1

    @property
    def default_ringlet(self):
        return (self.registers[REGISTER_CONTROL] >> 1) & 1

    def write_window(self, address, value):
        # both ringlets share one window, and each ringlet's table holds a copy
        for ringlet in range(2):
            self.window[ringlet][address] = value & 0xFFFFFFFF

    def write(self, target, address, value):
        if target == TARGET_REGISTERS:
            masks = [0xFFFF, 0xFFFF, 0xFFFF, 0xFF, 0xFF, 0x3]
            self.registers[address] = value & masks[address]
        elif target in TARGET_STATION:
            self.station[target - 1][address] = value & MASK64
        elif target in TARGET_WINDOW:
            self.write_window(address, value)
        elif target == TARGET_FILTER:
            self.group_filter[address] = value & 0xFFFFFFFF
        else:
            raise ValueError("target %d is not writable" % target)


@dataclass
class Decision:
    rule: int
    transit: bool
    copy: bool
    events: list
    duplicate_transit: bool = False


def decide(state, ringlet, frame):
    """Receive decision of one frame, with its counter events and window write-back.

    Frames of both ringlets must be passed in the order of their decision edges, ringlet 0
    first where both are decided at one edge, because the two ringlets share the window.
    """
    events = [RECEIVED]
    header = parse_header(frame.beats)
    configured = state.configured
    station = state.station_address

    def finish(rule, transit, copy):
        events.append(RULE_COUNTER[rule])
        return Decision(rule, transit, copy, events)

    if len(frame.beats) < 8:
        return finish(1, False, False)
    beat0, beat1 = frame.beats[0], frame.beats[1]
    if header.header_check != header_check(beat0, beat1):
        return finish(2, False, False)
    if header.ttl == 0:
        return finish(3, False, False)
    if configured and header.source == station:
        return finish(4, False, False)

    index = station_index(header.source)
    entry = state.station[ringlet][index]
    hit = configured and (entry & 1) == 1 and (entry >> 16) == header.source
    if configured and not hit:
        events.append(STATION_MISS)
    if hit and ((header.ttl_base - header.ttl) & 0xFF) != ((entry >> 8) & 0xFF):
        events.append(HOP_MISMATCH)
    if hit:
        accepted, updated = window_test(state.window[ringlet][index], header.sequence)
        if not accepted:
            decision = finish(5, header.destination != station and header.ttl != 1, False)
            decision.duplicate_transit = decision.transit
            return decision
        state.write_window(index, updated)

    group_copy = False
    if configured:
        if is_flood(header):
            group_copy = True
        elif is_multicast(header):
            word = state.group_filter[filter_word(header.destination)]
            group_copy = bool((word >> filter_bit(header.destination)) & 1)

    if configured and header.destination == station:
        return finish(6, False, True)
    if header.ttl == 1:
        return finish(7, False, group_copy)
    return finish(8, True, group_copy)


def transit_beats(frame):
    beats = list(frame.beats)
    beats[0] = (beats[0] - (1 << 56)) & MASK64
    crc = header_check(beats[0], beats[1])
    beats[2] = (crc << 48) | (beats[2] & ((1 << 48) - 1))
    return beats


def receive(state, ringlet, frame):
    """Decide a frame and update the ringlet counters as the block would."""
    decision = decide(state, ringlet, frame)
    counters = state.ringlet_counters[ringlet]
    for event in decision.events:
        counters[event] = (counters[event] + 1) & 0xFFFFFFFF
    if decision.copy:
        counters[COPIED] += 1
    if decision.duplicate_transit:
        state.duplicate_transit[ringlet] += 1
    return decision


# add path

def add_values(state, select):
    """Rewritten ttl for ringlet 0 and ringlet 1 (None where the ringlet does not get the frame)."""
    count = state.registers[REGISTER_STATION_COUNT]
    cleave = state.registers[REGISTER_CLEAVE_POINT]
    if select == 0:
        select = 2 if state.default_ringlet else 1
    values = [None, None]
    if select == 1:
        values[0] = (count - 1) & 0xFF
    elif select == 2:
        values[1] = (count - 1) & 0xFF
    else:
        values[0] = cleave
        values[1] = (count - 1 - cleave) & 0xFF
    return [value if value else None for value in values]


def add_rewrite(frame, value):
    beats = list(frame.beats)
    beats[0] = (value << 56) | (beats[0] & ((1 << 56) - 1))
    if len(beats) > 1:
        beats[1] = (beats[1] & ~(0xFF << 8) & MASK64) | (value << 8)
    if len(beats) > 2:
        crc = header_check(beats[0], beats[1])
        beats[2] = (crc << 48) | (beats[2] & ((1 << 48) - 1))
    return beats


def add(state, frame, select):
    """Frames sent on each ringlet add port for one client frame."""
    values = add_values(state, select)
    result = [None, None]
    for ringlet in range(2):
        if values[ringlet] is not None:
            result[ringlet] = add_rewrite(frame, values[ringlet])
            state.client_counters[ringlet] += 1
    if result == [None, None]:
        state.client_counters[ADD_DISCARDED] += 1
    return result


# copy path

def copy_order(commits):
    """Client copy order for (last beat cycle, ringlet, frame id) commits."""
    return [frame_id for _, _, frame_id in sorted(commits, key=lambda item: (item[0], item[1]))]


# configuration network

def request_words(opcode, target, tag, address, value=None):
    words = [(opcode << 12) | (target << 8) | tag, address & 0xFFFF]
    if opcode == OPCODE_WRITE and target <= 8:
        count = TARGET_WORDS[target]
        words += [(value >> (16 * (count - 1 - index))) & 0xFFFF for index in range(count)]
    return words


def serve(state, words):
    """Response words for one request, applying a write."""
    header = words[0]
    opcode = header >> 12
    target = (header >> 8) & 0xF
    tag = header & 0xFF
    address = words[1]
    refused = [(opcode << 12) | (1 << 8) | tag]
    if opcode not in (OPCODE_WRITE, OPCODE_READ) or target > 8 or address > 0xFF:
        return refused
    if target == TARGET_REGISTERS and address >= REGISTER_COUNT:
        return refused
    if target in TARGET_COUNTERS and address >= RINGLET_COUNTERS:
        return refused
    if target == TARGET_CLIENT_COUNTERS and address >= CLIENT_COUNTERS:
        return refused
    if opcode == OPCODE_WRITE and target >= 6:
        return refused
    count = TARGET_WORDS[target]
    done = (opcode << 12) | tag
    if opcode == OPCODE_WRITE:
        value = 0
        for word in words[2:2 + count]:
            value = (value << 16) | word
        state.write(target, address, value)
        return [done]
    value = read(state, target, address)
    return [done] + [(value >> (16 * (count - 1 - index))) & 0xFFFF for index in range(count)]


def read(state, target, address):
    if target == TARGET_REGISTERS:
        return state.registers[address]
    if target in TARGET_STATION:
        return state.station[target - 1][address]
    if target in TARGET_WINDOW:
        return state.window[target - 3][address]
    if target == TARGET_FILTER:
        return state.group_filter[address]
    if target in TARGET_COUNTERS:
        return state.ringlet_counters[target - 6][address]
    return state.client_counters[address]


# self-test

def self_test(verbose=False):
    failures = []

    def check(name, seen, expected):
        if seen != expected:
            failures.append("%s: got %r, expected %r" % (name, seen, expected))
        elif verbose:
            print("ok   %s" % name)

    check("crc of 123456789", crc16(b"123456789"), 0x29B1)
    check("crc of nothing", crc16(b""), 0xFFFF)
    check("crc of A", crc16(b"A"), 0xB915)

    # fold of 0x0102_0304_0506 is 0x0102 ^ 0x0304 ^ 0x0506 = 0x0700
    check("fold", fold(0x010203040506), 0x0700)
    check("station index", station_index(0x010203040506), 0x07)
    check("filter bit", filter_bit(0x010203040506), 0x07)
    # fold of 0xffff_0000_1234 is 0xedcb, so the word is 0xed ^ 0xcb
    check("filter word", filter_word(0xFFFF00001234), 0x26)

    # window: last 100, seen 0b101 (100 and 98 taken)
    entry = (100 << 16) | 0b101
    check("window same", window_test(entry, 100), (False, entry))
    check("window next", window_test(entry, 101), (True, (101 << 16) | 0b1011))
    check("window far", window_test(entry, 140), (True, (140 << 16) | 1))
    check("window hole", window_test(entry, 99), (True, (100 << 16) | 0b111))
    check("window taken", window_test(entry, 98), (False, entry))
    check("window too old", window_test(entry, 84), (False, entry))
    check("window oldest", window_test(entry, 85), (True, (100 << 16) | 0x8005))
    check("window wrap", window_test((65535 << 16) | 1, 2), (True, (2 << 16) | 0b1001))
    check("window shift 15", window_test((10 << 16) | 0x8001, 25), (True, (25 << 16) | 0x8001))

    # a transit frame gets ttl 9 and a header check over the new beats
    header = Header(ttl=10, destination=0x0000AABBCCDD, source=0x112233445566, ttl_base=12, sequence=7).seal()
    frame = Frame.build(header, 8, 1)
    state = State()
    decision = decide(state, 0, frame)
    check("unconfigured transit", (decision.rule, decision.transit, decision.copy), (8, True, False))
    beats = transit_beats(frame)
    check("transit ttl", beats[0] >> 56, 9)
    check("transit check", beats[2] >> 48, header_check(beats[0], beats[1]))
    check("short frame", decide(state, 0, Frame(frame.beats[:7])).rule, 1)
    broken = Frame([frame.beats[0], frame.beats[1], frame.beats[2] ^ (1 << 48)] + frame.beats[3:])
    check("header error", decide(state, 0, broken).rule, 2)

    # configured station with a hit: accepted once, duplicate the second time
    state.registers[0:6] = [0x0000, 0xAABB, 0xCCDD, 8, 3, 1]
    index = station_index(header.source)
    state.station[0][index] = (header.source << 16) | (2 << 8) | 1
    state.window[0][index] = (6 << 16)
    check("destination strip", decide(state, 0, frame).rule, 6)
    check("window after", state.window[0][index], (7 << 16) | 1)
    check("window shared", state.window[1][index], (7 << 16) | 1)
    duplicate = decide(state, 0, frame)
    check("duplicate to us", (duplicate.rule, duplicate.transit, duplicate.copy), (5, False, False))

    # a flood accepted on ringlet 0 returns on ringlet 1 as a duplicate and is sent on
    state.station[1][index] = state.station[0][index]
    flood = Header(ttl=10, destination=0x0000AABB0001, source=header.source, ttl_base=12,
                   extended_control=0x20, sequence=8).seal()
    first = receive(state, 0, Frame.build(flood, 8, 2))
    check("flood accepted", (first.rule, first.transit, first.copy), (8, True, True))
    second = receive(state, 1, Frame.build(flood, 8, 3))
    check("flood returns", (second.rule, second.transit, second.copy), (5, True, False))
    check("duplicate counted", state.ringlet_counters[1][DUPLICATE], 1)
    check("transit bounds", state.transit_bounds(1), (0, 1))
    expired = Header(ttl=1, destination=0x0000AABB0001, source=header.source, ttl_base=3,
                     sequence=8).seal()
    check("duplicate expires", decide(state, 1, Frame.build(expired, 8, 4)).transit, False)

    # a window write through either target reaches both tables
    serve(state, request_words(OPCODE_WRITE, 3, 1, 40, 0x12345678))
    check("window through 3 read on 4", serve(state, [0x2401, 40]), [0x2001, 0x1234, 0x5678])

    # flood add: ringlet 0 gets the cleave point, ringlet 1 the rest
    check("flood values", add_values(state, 3), [3, 4])
    check("default ringlet", add_values(state, 0), [7, None])
    state.registers[REGISTER_CLEAVE_POINT] = 7
    check("flood with empty share", add_values(state, 3), [7, None])

    # configuration packets
    check("write words", request_words(1, 1, 5, 9, 0x0123456789ABCDEF), [0x1105, 9, 0x0123, 0x4567, 0x89AB, 0xCDEF])
    check("read register", serve(state, [0x2007, 3]), [0x2007, 8])
    check("refused target", serve(state, [0x2907, 0]), [0x2107])
    check("refused counter write", serve(state, [0x1601, 0, 0, 0]), [0x1101])
    check("copy order", copy_order([(5, 1, "b"), (5, 0, "a"), (3, 1, "c")]), ["c", "a", "b"])

    for failure in failures:
        print("FAIL %s" % failure)
    print("self-test %s" % ("failed" if failures else "passed"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test(arguments.verbose) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
