#!/usr/bin/env python3
# Probe engine reference model

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from hash_matrix import MATRIX, hash_key  # noqa: E402

BUCKETS = 1024
SLOTS = 4
CAPACITY = 2048
TAG_BANKS = 4
KEY_BANKS = 8
BEAT_TUPLES = 4
BUCKET_BITS = 10
KEEP_BITS = 12
KEEP_ALL = (1 << KEEP_BITS) - 1
WORD = 0xFFFFFFFF

PRESENT = "present"
ABSENT = "absent"
MALFORMED = "malformed"

BUILD = 0
PROBE = 1

CTRL = 0x00
STATUS = 0x04
BUILD_COUNT = 0x08
PROBE_COUNT = 0x0C
MATCH_COUNT = 0x10
ERROR = 0x14
CONFIG = 0x18
MAPPED = (CTRL, STATUS, BUILD_COUNT, PROBE_COUNT, MATCH_COUNT, ERROR, CONFIG)

ERROR_OVERFLOW = 1
ERROR_KEEP = 2
ERROR_REJECTED = 4
ERROR_BITS = ERROR_OVERFLOW | ERROR_KEEP | ERROR_REJECTED

REVISION = 4
REVISION_SHIFT = 8

OKAY = "OKAY"
ERROR_RESPONSE = "ERROR"


def bucket_of(key):
    return hash_key(key) & (BUCKETS - 1)


def tag_of(key):
    return hash_key(key) >> BUCKET_BITS


def tag_bank(bucket):
    return bucket % TAG_BANKS


def key_bank(row):
    return row % KEY_BANKS


def classify(keep):
    if keep == KEEP_ALL:
        return PRESENT
    if keep == 0:
        return ABSENT
    return MALFORMED


class Tuple:
    __slots__ = ("key", "row_id", "keep")

    def __init__(self, key, row_id=0, keep=KEEP_ALL):
        self.key = key
        self.row_id = row_id
        self.keep = keep


class Table:
    """Entries by key and row index, and the fill of every bucket.

    Entries are placed here in arrival order, which is one legal placement. The
    fill of each bucket does not depend on the order of inserts (every entry goes
    to the first bucket at or after its home with a free slot), so fullness and
    the buckets that a probe reads are the same for every legal placement.
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.fill = [0] * BUCKETS
        self.keys = []
        self.rows_by_key = {}
        self.rows_by_home = [[] for _ in range(BUCKETS)]

    def __len__(self):
        return len(self.keys)

    def insert(self, key):
        row = len(self.keys)
        home = bucket_of(key)
        bucket = home
        while self.fill[bucket] == SLOTS:
            bucket = (bucket + 1) % BUCKETS
        self.fill[bucket] += 1
        self.keys.append(key)
        self.rows_by_key.setdefault(key, []).append(row)
        self.rows_by_home[home].append(row)
        return row

    def full(self, bucket):
        return self.fill[bucket % BUCKETS] == SLOTS

    def rows(self, key):
        return list(self.rows_by_key.get(key, ()))

    def read_set(self, key):
        bucket = bucket_of(key)
        buckets = [bucket]
        while self.full(bucket):
            bucket = (bucket + 1) % BUCKETS
            buckets.append(bucket)
        return buckets

    def rows_that_may_sit_in(self, bucket):
        # an entry reaches bucket b only if every bucket from its home up to b - 1 is full
        rows = list(self.rows_by_home[bucket])
        home = (bucket - 1) % BUCKETS
        while self.full(home) and home != bucket:
            rows.extend(self.rows_by_home[home])
            home = (home - 1) % BUCKETS
        return rows

    def key_reads(self, key):
        """Row indices whose key a probe for this key may read."""
        tag = tag_of(key)
        rows = set()
        for bucket in self.read_set(key):
            rows.update(row for row in self.rows_that_may_sit_in(bucket) if tag_of(self.keys[row]) == tag)
        return rows


class Engine:
    """Transaction-level model of the ports and registers.

    Control changes apply when apply_control() is called, which stands for
    the core reaching idle. Matches are taken as soon as they are produced.
    """

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.table = Table()
        self.power_up()

    def power_up(self):
        self.table.clear()
        self.phase = BUILD
        self.build_count = 0
        self.probe_count = 0
        self.match_count = 0
        self.ctrl = 0
        self.error = 0
        self.pending = None
        self.packet = []
        self.packets = []

    # Streams

    def beat(self, tuples, last=False):
        """Accept one beat of up to four tuples and return the matches it makes."""
        if len(tuples) != BEAT_TUPLES:
            raise ValueError("a beat holds four positions")
        made = []
        for item in tuples:
            kind = classify(item.keep)
            if kind == MALFORMED:
                self.error |= ERROR_KEEP
            if kind != PRESENT:
                continue
            if self.phase == BUILD:
                if len(self.table) >= CAPACITY:
                    self.error |= ERROR_OVERFLOW
                    continue
                self.table.insert(item.key)
                self.build_count = len(self.table)
                continue
            self.probe_count = (self.probe_count + 1) & WORD
            for row in self.table.rows(item.key):
                made.append((item.row_id, row))
        self.match_count = (self.match_count + len(made)) & WORD
        self.packet.extend(made)
        if last and self.phase == PROBE:
            self.packets.append(self.packet)
            self.packet = []
        return made

    # Control

    def apply_control(self):
        if self.pending is None:
            return
        phase, clear = self.pending
        self.pending = None
        if clear:
            self.clear()
        self.phase = phase

    def clear(self):
        self.table.clear()
        self.build_count = 0
        self.probe_count = 0
        self.match_count = 0

    def core_reset(self, change_taken=False):
        """Reset of the core domain; a change already taken by the core is discarded."""
        self.clear()
        self.phase = BUILD
        self.packet = []
        if change_taken:
            self.pending = None

    def register_reset(self, change_taken=False):
        """Reset of the register file; a change not yet taken by the core is lost."""
        if change_taken:
            self.apply_control()
        self.pending = None
        self.ctrl = 0
        self.error = 0

    # Registers

    def status(self):
        busy = self.pending is not None
        return self.phase | (busy << 1) | ((self.pending is not None) << 2)

    def register(self, address):
        values = {
            CTRL: self.ctrl,
            STATUS: self.status(),
            BUILD_COUNT: self.build_count,
            PROBE_COUNT: self.probe_count,
            MATCH_COUNT: self.match_count,
            ERROR: self.error,
            CONFIG: self.lanes | REVISION << REVISION_SHIFT,
        }
        return values[address]

    def read(self, address, size=2):
        if address & 3 or address not in MAPPED:
            return ERROR_RESPONSE, None
        return OKAY, self.register(address)

    def write(self, address, data, size=2):
        if size != 2 or address & 3 or address not in MAPPED:
            return ERROR_RESPONSE
        if address == CTRL:
            if self.pending is not None:
                self.error |= ERROR_REJECTED
                return ERROR_RESPONSE
            self.ctrl = data & 1
            self.pending = (data & 1, (data >> 1) & 1)
        elif address == ERROR:
            self.error &= ~data & ERROR_BITS
        return OKAY


# Self-check

SPEC_MASKS = {0: 0x8CA01E94AAECF795, 9: 0xF8B40753B5379F4B, 10: 0x0BA48BF0573C9D58, 29: 0x0FEFAA74BCADD846}


class Checker:
    def __init__(self):
        self.count = 0

    def check(self, what, condition):
        if not condition:
            raise AssertionError("model self-check failed: " + what)
        self.count += 1
        print("check: %s ... ok" % what)


def key_with_bucket(generator, bucket, used):
    while True:
        key = generator.getrandbits(64)
        if bucket_of(key) == bucket and key not in used:
            used.add(key)
            return key


def self_check():
    checker = Checker()
    generator = random.Random(1)
    check = checker.check

    # hash against the specification's masks
    check("30 masks, four of them equal to the specification's table",
          len(MATRIX) == 30 and all(MATRIX[row] == mask for row, mask in SPEC_MASKS.items()))
    keys = [generator.getrandbits(64) for _ in range(200)]
    check("hash is linear over GF(2)",
          all(hash_key(a ^ b) == hash_key(a) ^ hash_key(b) for a, b in zip(keys, keys[1:])))
    check("bucket is h[9:0] and tag is h[29:10]",
          all(bucket_of(key) | (tag_of(key) << BUCKET_BITS) == hash_key(key) for key in keys))

    # stream format
    check("tkeep 0xfff is present, 0 absent, every other pattern malformed",
          classify(0xFFF) == PRESENT and classify(0) == ABSENT
          and all(classify(1 << bit) == MALFORMED for bit in range(KEEP_BITS))
          and classify(0x7FF) == MALFORMED and classify(0xFFE) == MALFORMED)

    # placement in the first free slot of the home bucket or after it
    table = Table()
    used = set()
    chain = [key_with_bucket(generator, 1023, used) for _ in range(9)]
    for key in chain:
        table.insert(key)
    check("nine inserts to bucket 1023 fill it and bucket 0 and wrap into bucket 1",
          table.fill[1023] == 4 and table.fill[0] == 4 and table.fill[1] == 1)
    check("a probe homed at bucket 1023 reads buckets 1023, 0 and 1",
          table.read_set(chain[0]) == [1023, 0, 1])
    check("row 8 may sit in bucket 1 and is read by every probe of its tag homed at 1023",
          8 in table.rows_that_may_sit_in(1) and 8 in table.key_reads(chain[8]))

    # fill does not depend on the order of inserts
    keys = [generator.getrandbits(64) for _ in range(CAPACITY)]
    first = Table()
    for key in keys:
        first.insert(key)
    same = True
    for _ in range(3):
        generator.shuffle(keys)
        other = Table()
        for key in keys:
            other.insert(key)
        same = same and other.fill == first.fill
    full = sum(first.full(bucket) for bucket in range(BUCKETS))
    check("bucket fill is the same for three insert orders of 2,048 keys (%d full buckets)" % full, same)

    # build phase, row indices and overflow
    engine = Engine()
    engine.beat([Tuple(11), Tuple(12, keep=0), Tuple(13, keep=0x0F0), Tuple(14)], last=True)
    check("absent and malformed build tuples take no row index, malformed sets KEEP",
          engine.table.rows(11) == [0] and engine.table.rows(14) == [1] and engine.table.rows(13) == []
          and engine.error == ERROR_KEEP and engine.build_count == 2)
    check("s_axis_tlast has no effect in the build phase", engine.packets == [])
    for start in range(2, CAPACITY + 2, BEAT_TUPLES):
        engine.beat([Tuple(1000 + start + position) for position in range(BEAT_TUPLES)])
    check("the build stops at 2,048 entries and sets OVERFLOW",
          engine.build_count == CAPACITY and engine.error == ERROR_KEEP | ERROR_OVERFLOW)
    check("the tuple after the 2,048th is dropped",
          engine.table.rows(1000 + CAPACITY + 1) == [] and engine.table.rows(1000 + CAPACITY - 1) == [CAPACITY - 1])

    # duplicate keys and TLAST packets
    engine = Engine()
    engine.beat([Tuple(7), Tuple(8), Tuple(7), Tuple(7)])
    engine.write(CTRL, 1)
    engine.apply_control()
    made = engine.beat([Tuple(7, row_id=100), Tuple(9, row_id=101), Tuple(8, row_id=102), Tuple(0, keep=0)])
    check("every copy of a key matches", sorted(made) == [(100, 0), (100, 2), (100, 3), (102, 1)])
    engine.beat([Tuple(0, keep=0)] * BEAT_TUPLES, last=True)
    engine.beat([Tuple(8, row_id=103), Tuple(0, keep=0), Tuple(0, keep=0), Tuple(0, keep=0)], last=True)
    engine.beat([Tuple(0, keep=0)] * BEAT_TUPLES, last=True)
    check("matches belong to the packet of their beat, an empty packet is still sent",
          [sorted(packet) for packet in engine.packets] == [[(100, 0), (100, 2), (100, 3), (102, 1)], [(103, 1)], []])
    check("PROBE_COUNT and MATCH_COUNT count present probes and matches",
          engine.probe_count == 4 and engine.match_count == 5)

    # clear
    engine.write(CTRL, 3)
    engine.apply_control()
    made = engine.beat([Tuple(7, row_id=104), Tuple(8, row_id=105), Tuple(0, keep=0), Tuple(0, keep=0)])
    check("a clear removes every entry and zeroes the counters",
          made == [] and engine.build_count == 0 and engine.match_count == 0 and engine.probe_count == 2)
    check("CTRL reads the phase and never CLEAR", engine.read(CTRL) == (OKAY, 1))

    # register file rules
    engine = Engine()
    check("CONFIG reads LANES in bits 3:0 and REVISION 4 in bits 11:8", engine.read(CONFIG) == (OKAY, 0x404))
    check("CONFIG reads 0x402 with two lanes", Engine(lanes=2).read(CONFIG) == (OKAY, 0x402))
    engine.write(CONFIG, WORD)
    check("a write to CONFIG is ignored", engine.read(CONFIG) == (OKAY, 0x404))
    check("unmapped and unaligned addresses give ERROR",
          all(engine.read(address)[0] == ERROR_RESPONSE for address in list(range(0x1C, 0x100, 4)) + [0x01, 0x02, 0x03, 0x05]))
    check("a write other than a word gives ERROR and changes nothing",
          engine.write(CTRL, 1, size=0) == ERROR_RESPONSE and engine.write(CTRL, 1, size=1) == ERROR_RESPONSE
          and engine.read(CTRL) == (OKAY, 0) and engine.pending is None)
    check("a write to a read-only register is ignored",
          engine.write(BUILD_COUNT, 5) == OKAY and engine.read(BUILD_COUNT) == (OKAY, 0))
    engine.write(CTRL, 1)
    check("a CTRL write while one is pending with a cause of its own leaves REJECTED clear",
          engine.write(CTRL, 0, size=1) == ERROR_RESPONSE and engine.write(CTRL + 2, 0) == ERROR_RESPONSE
          and engine.read(ERROR) == (OKAY, 0))
    check("a refused write to another address leaves REJECTED clear",
          engine.write(0x1C, 0) == ERROR_RESPONSE and engine.write(ERROR, 0, size=0) == ERROR_RESPONSE
          and engine.read(ERROR) == (OKAY, 0))
    check("a second CTRL write before the first is applied gives ERROR and sets REJECTED",
          engine.write(CTRL, 0) == ERROR_RESPONSE and engine.read(STATUS) == (OKAY, 0b110)
          and engine.read(ERROR) == (OKAY, ERROR_REJECTED))
    engine.apply_control()
    check("STATUS shows the applied phase", engine.read(STATUS) == (OKAY, 1))
    engine.write(ERROR, 0)
    first = engine.error
    engine.write(ERROR, ERROR_OVERFLOW | ERROR_KEEP)
    second = engine.error
    engine.write(ERROR, ERROR_REJECTED, size=1)
    third = engine.error
    engine.write(ERROR, ERROR_REJECTED)
    check("REJECTED stays through writes of 0, of bits 0 and 1 and a refused write, and clears on a write of bit 2",
          first == second == third == ERROR_REJECTED and engine.error == 0)
    engine.error = ERROR_KEEP | ERROR_OVERFLOW
    engine.write(ERROR, 0)
    first = engine.error
    engine.write(ERROR, ERROR_OVERFLOW)
    check("ERROR clears by writing 1, and writing 0 has no effect",
          first == 3 and engine.error == ERROR_KEEP)

    # resets
    engine.beat([Tuple(5, row_id=1)] + [Tuple(0, keep=0)] * 3)
    engine.write(CTRL, 0)
    engine.write(CTRL, 1)
    engine.core_reset(change_taken=True)
    check("a core reset zeroes the counters, enters build and drops a change it had taken, and keeps ERROR",
          engine.phase == BUILD and engine.probe_count == 0 and engine.pending is None
          and engine.error == ERROR_KEEP | ERROR_REJECTED)
    engine.write(CTRL, 1)
    engine.register_reset(change_taken=True)
    check("a register reset zeroes CTRL and ERROR, REJECTED included, and still applies a change the core had taken",
          engine.phase == PROBE and engine.ctrl == 0 and engine.error == 0 and engine.pending is None)
    engine.write(CTRL, 0)
    engine.register_reset(change_taken=False)
    check("a register reset loses a change the core had not taken", engine.phase == PROBE)

    print("model self-check: %d checks passed" % checker.count)


if __name__ == "__main__":
    self_check()
