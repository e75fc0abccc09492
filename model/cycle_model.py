#!/usr/bin/env python3
# Tag bank queue and arbiter cycle model

import argparse
import collections
import csv
import dataclasses
import itertools
import math
import multiprocessing
import os
import random
import statistics
import time

from hje_hash import bucket_and_tag, self_check as check_hash

BUCKETS = 1024
BANKS = 4
SLOTS = 4
KEY_BANKS = 8
ROWS = 2048
BEAT_TUPLES = 4
PACKET_BEATS = 1024
WRITE_BACK_DEPTH = 4
WATCHDOG_CYCLES = 1000

TARGET = 0.6
MARGIN = 0.05

SUB_QUEUE_BITS = 124
CONTINUATION_BITS = 124
HIT_QUEUE_BITS = 144
EGRESS_BITS = 43

OUTPUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "cycle_model")


class Hang(Exception):
    pass


class ModelError(Exception):
    pass


@dataclasses.dataclass(frozen=True)
class Config:
    lanes: int
    depth: int
    continuation: int
    hit: int
    egress: int
    ingress_rule: str = "two"
    new_places: int = 2

    def flops(self):
        per_bank = (self.lanes * self.depth * SUB_QUEUE_BITS
                    + self.continuation * CONTINUATION_BITS
                    + self.hit * HIT_QUEUE_BITS
                    + self.egress * EGRESS_BITS)
        return BANKS * per_bank

    def label(self):
        text = "L=%d D=%d C=%d H=%d E=%d" % (self.lanes, self.depth, self.continuation, self.hit, self.egress)
        if self.ingress_rule != "two":
            text += " ingress=%s" % self.ingress_rule
        if self.new_places != 2:
            text += " new_places=%d" % self.new_places
        return text


class HitEntry:
    __slots__ = ("probe", "rows", "issued", "compared")

    def __init__(self, probe, rows):
        self.probe = probe
        self.rows = rows
        self.issued = 0
        self.compared = 0


class Engine:
    def __init__(self, config):
        self.config = config
        self.table = [[None] * SLOTS for _ in range(BUCKETS)]
        self.key_store = [None] * ROWS
        lanes = config.lanes
        if lanes == BEAT_TUPLES:
            self.pieces = [list(range(BEAT_TUPLES))]
        else:
            self.pieces = [list(range(lanes)), list(range(lanes, BEAT_TUPLES))]

    def start_phase(self, count, home, packet_beats):
        lanes = self.config.lanes
        self.cycle = 0
        self.count = count
        self.home = home
        self.packet_beats = packet_beats
        self.next_item = 0
        self.beat = None
        self.piece = 0
        self.beats_accepted = 0
        self.closed = False
        self.tlast_pending = False
        self.outstanding = 0
        self.accept_cycle = [None] * count
        self.last_progress = 0

        self.sub_queues = [[collections.deque() for _ in range(lanes)] for _ in range(BANKS)]
        self.lane_pointer = [0] * BANKS
        self.continuations = [collections.deque() for _ in range(BANKS)]
        self.continuation_reserved = [0] * BANKS
        self.tag_reads = [None] * BANKS

        self.holds = 0
        self.tag_read_count = 0
        self.full_ring_cycles = 0

    # Hash stage and ingress register

    def ingress_step(self, sub_free, closed):
        config = self.config
        written = set()

        # feed the hash stage from the beat register
        if self.beat is not None:
            targets = []
            for lane, position in enumerate(self.pieces[self.piece]):
                item = self.beat + position
                targets.append((self.home[item] & 3, lane, item))
            if any(sub_free[bank][lane] == 0 for bank, lane, _ in targets):
                # Only the second piece of a beat can meet a full sub-queue, because the
                # tready rule reserves a place for the first piece alone. It waits a cycle.
                if self.piece == 0:
                    raise ModelError("cycle %d: first piece of a beat met a full sub-queue" % self.cycle)
                self.holds += 1
            else:
                for bank, lane, item in targets:
                    self.sub_queues[bank][lane].append(item)
                    written.add((bank, lane))
                self.piece += 1
                if self.piece == len(self.pieces):
                    self.beat = None

        # decide tready from the state at the start of the cycle
        if self.next_item >= self.count:
            return
        ready = self.beat is None and not closed
        if ready and config.ingress_rule == "two":
            ready = all(free >= 2 for frees in sub_free for free in frees)
        elif ready:
            ready = all(sub_free[bank][lane] - ((bank, lane) in written) >= 1
                        for bank in range(BANKS) for lane in range(config.lanes))
        if not ready:
            return

        # accept the beat
        self.beat = self.next_item
        self.piece = 0
        for item in range(self.next_item, self.next_item + BEAT_TUPLES):
            self.accept_cycle[item] = self.cycle
        self.next_item += BEAT_TUPLES
        self.outstanding += BEAT_TUPLES
        self.beats_accepted += 1
        if self.packet_beats and self.beats_accepted % self.packet_beats == 0:
            self.closed = True
            self.tlast_pending = True

    def pick_lane(self, bank):
        lanes = self.config.lanes
        queues = self.sub_queues[bank]
        pointer = self.lane_pointer[bank]
        for step in range(lanes):
            lane = (pointer + step) % lanes
            if queues[lane]:
                return lane
        return None

    def snapshot(self):
        config = self.config
        sub_free = [[config.depth - len(queue) for queue in queues] for queues in self.sub_queues]
        continuation_free = [config.continuation - len(self.continuations[bank]) - self.continuation_reserved[bank]
                             for bank in range(BANKS)]
        return sub_free, continuation_free

    # Build phase

    def start_build(self, keys, hashes):
        count = len(keys)
        self.row_key = keys
        self.row_bucket = [hashes[key][0] for key in keys]
        self.row_tag = [hashes[key][1] for key in keys]
        self.start_phase(count, self.row_bucket, None)
        self.write_back = [collections.deque() for _ in range(BANKS)]
        self.write_back_reserved = [0] * BANKS
        self.scoreboard = set()
        self.bank_pointer = 0
        self.inserted = 0

    def build_busy(self):
        return (self.inserted < self.count or any(self.write_back)
                or any(read is not None for read in self.tag_reads))

    def build_step(self):
        config = self.config
        sub_free, continuation_free = self.snapshot()
        write_back_free = [WRITE_BACK_DEPTH - len(self.write_back[bank]) - self.write_back_reserved[bank]
                           for bank in range(BANKS)]
        reads = self.tag_reads
        self.tag_reads = [None] * BANKS
        arriving = []
        reading = [False] * BANKS

        def issue(bank, row, bucket):
            self.tag_reads[bank] = (row, bucket)
            self.write_back_reserved[bank] += 1
            self.continuation_reserved[(bank + 1) & 3] += 1
            self.scoreboard.add(bucket)
            reading[bank] = True

        # serve continuations ahead of new inserts
        for bank in range(BANKS):
            if not self.continuations[bank]:
                continue
            row, bucket = self.continuations[bank][0]
            if bucket in self.scoreboard or write_back_free[bank] < 1 or continuation_free[(bank + 1) & 3] < 1:
                continue
            self.continuations[bank].popleft()
            issue(bank, row, bucket)

        # issue one new insert from an unblocked bank
        for step in range(BANKS):
            bank = (self.bank_pointer + step) & 3
            if reading[bank] or self.continuations[bank]:
                continue
            lane = self.pick_lane(bank)
            if lane is None:
                continue
            row = self.sub_queues[bank][lane][0]
            bucket = self.row_bucket[row]
            if (bucket in self.scoreboard or write_back_free[bank] < 1
                    or continuation_free[(bank + 1) & 3] < config.new_places):
                continue
            self.sub_queues[bank][lane].popleft()
            self.lane_pointer[bank] = (lane + 1) % config.lanes
            self.bank_pointer = (bank + 1) & 3
            self.key_store[row] = self.row_key[row]
            issue(bank, row, bucket)
            break

        # write back in cycles with no read of the bank
        for bank in range(BANKS):
            if reading[bank] or not self.write_back[bank]:
                continue
            bucket, word = self.write_back[bank].popleft()
            self.table[bucket] = word
            self.scoreboard.discard(bucket)
            self.last_progress = self.cycle

        # read and place
        for bank in range(BANKS):
            if reads[bank] is None:
                continue
            row, bucket = reads[bank]
            next_bank = (bank + 1) & 3
            self.tag_read_count += 1
            self.write_back_reserved[bank] -= 1
            self.continuation_reserved[next_bank] -= 1
            word = self.table[bucket]
            if all(slot is not None for slot in word):
                self.scoreboard.discard(bucket)
                arriving.append((next_bank, (row, (bucket + 1) % BUCKETS)))
                continue
            word = list(word)
            word[word.index(None)] = (self.row_tag[row], row)
            self.write_back[bank].append((bucket, word))
            self.inserted += 1
            self.last_progress = self.cycle

        self.ingress_step(sub_free, False)
        for bank, item in arriving:
            self.continuations[bank].append(item)

        if self.cycle - self.last_progress > WATCHDOG_CYCLES:
            raise Hang("build: no insert for %d cycles at cycle %d" % (WATCHDOG_CYCLES, self.cycle))
        self.cycle += 1

    # Probe phase

    def start_probe(self, keys, hashes):
        count = len(keys)
        self.probe_key = keys
        self.probe_bucket = [hashes[key][0] for key in keys]
        self.probe_tag = [hashes[key][1] for key in keys]
        self.start_phase(count, self.probe_bucket, PACKET_BEATS if count >= BEAT_TUPLES * PACKET_BEATS
                         else count // BEAT_TUPLES)
        self.pending = [1] * count
        self.first_out = [None] * count
        self.matches = [[] for _ in range(count)]
        self.retired = 0
        self.hit_queues = [[] for _ in range(BANKS)]
        self.hit_reserved = [0] * BANKS
        self.key_reads = [None] * BANKS
        self.key_pointer = [0] * KEY_BANKS
        self.egress = [collections.deque() for _ in range(BANKS)]
        self.egress_reserved = [0] * BANKS
        self.output = None
        self.packets_out = 0
        self.last_out = None
        self.key_conflicts = 0

    def probe_busy(self):
        return self.packets_out * self.packet_beats * BEAT_TUPLES < self.count

    def retire(self, probe):
        self.pending[probe] -= 1
        if self.pending[probe] == 0:
            self.outstanding -= 1
            self.retired += 1
            self.last_progress = self.cycle

    def probe_step(self):
        config = self.config
        cycle = self.cycle
        sub_free, continuation_free = self.snapshot()
        hit_free = [config.hit - len(self.hit_queues[bank]) - self.hit_reserved[bank] for bank in range(BANKS)]
        egress_free = [config.egress - len(self.egress[unit]) - self.egress_reserved[unit] for unit in range(BANKS)]
        outstanding = self.outstanding
        closed = self.closed
        tag_reads = self.tag_reads
        self.tag_reads = [None] * BANKS
        key_reads = self.key_reads
        self.key_reads = [None] * BANKS
        arriving = []

        # send the output beat
        if self.output is not None:
            beat, last = self.output
            self.output = None
            for probe, row in beat:
                if probe // (self.packet_beats * BEAT_TUPLES) != self.packets_out:
                    raise ModelError("cycle %d: match of probe %d left outside its packet" % (cycle, probe))
                self.matches[probe].append(row)
                if self.first_out[probe] is None:
                    self.first_out[probe] = cycle
            if last:
                self.packets_out += 1
                self.closed = False
                self.last_out = cycle

        # pack the egress beat
        deepest = max(len(buffer) for buffer in self.egress)
        beat = [buffer.popleft() for buffer in self.egress if buffer]
        last = False
        if self.tlast_pending and outstanding == 0 and deepest <= 1:
            last = True
            self.tlast_pending = False
        if beat or last:
            self.output = (beat, last)

        # compare keys
        for unit in range(BANKS):
            if key_reads[unit] is None:
                continue
            entry, row = key_reads[unit]
            self.egress_reserved[unit] -= 1
            if self.key_store[row] == self.probe_key[entry.probe]:
                self.egress[unit].append((entry.probe, row))
            entry.compared += 1
            if entry.compared == len(entry.rows):
                self.hit_queues[unit].remove(entry)
                self.retire(entry.probe)

        # issue key reads
        requests = {}
        for unit in range(BANKS):
            if egress_free[unit] < 1:
                continue
            choice = None
            for entry in self.hit_queues[unit]:
                if entry.issued == 0:
                    choice = entry
                    break
            if choice is None:
                for entry in self.hit_queues[unit]:
                    if entry.issued < len(entry.rows):
                        choice = entry
                        break
            if choice is None:
                continue
            row = choice.rows[choice.issued]
            requests.setdefault(row & (KEY_BANKS - 1), []).append((unit, choice, row))
        for key_bank, asks in requests.items():
            pointer = self.key_pointer[key_bank]
            unit, entry, row = min(asks, key=lambda ask: (ask[0] - pointer) % BANKS)
            self.key_conflicts += len(asks) - 1
            self.key_pointer[key_bank] = (unit + 1) % BANKS
            entry.issued += 1
            self.egress_reserved[unit] += 1
            self.key_reads[unit] = (entry, row)

        # compare tags
        full_count = 0
        for bank in range(BANKS):
            if tag_reads[bank] is None:
                continue
            probe, bucket = tag_reads[bank]
            next_bank = (bank + 1) & 3
            self.tag_read_count += 1
            self.hit_reserved[bank] -= 1
            self.continuation_reserved[next_bank] -= 1
            word = self.table[bucket]
            tag = self.probe_tag[probe]
            rows = [slot[1] for slot in word if slot is not None and slot[0] == tag]
            if rows:
                self.hit_queues[bank].append(HitEntry(probe, rows))
                self.pending[probe] += 1
            if all(slot is not None for slot in word):
                full_count += 1
                arriving.append((next_bank, (probe, (bucket + 1) % BUCKETS)))
            else:
                self.retire(probe)
        if full_count == BANKS:
            self.full_ring_cycles += 1

        # issue tag reads, continuation first
        for bank in range(BANKS):
            if hit_free[bank] < 1:
                continue
            next_bank = (bank + 1) & 3
            if self.continuations[bank]:
                if continuation_free[next_bank] < 1:
                    continue
                probe, bucket = self.continuations[bank].popleft()
            else:
                lane = self.pick_lane(bank)
                if lane is None or continuation_free[next_bank] < config.new_places:
                    continue
                probe = self.sub_queues[bank][lane].popleft()
                bucket = self.probe_bucket[probe]
                self.lane_pointer[bank] = (lane + 1) % config.lanes
            self.hit_reserved[bank] += 1
            self.continuation_reserved[next_bank] += 1
            self.tag_reads[bank] = (probe, bucket)

        self.ingress_step(sub_free, closed)
        for bank, item in arriving:
            self.continuations[bank].append(item)

        if self.cycle - self.last_progress > WATCHDOG_CYCLES:
            raise Hang("probe: no retirement for %d cycles at cycle %d (%d probes outstanding)"
                       % (WATCHDOG_CYCLES, self.cycle, self.outstanding))
        self.cycle += 1


# Workloads and checks

def draw_keys(rng, count, exclude):
    keys = []
    seen = set(exclude)
    while len(keys) < count:
        key = rng.getrandbits(64)
        if key not in seen:
            seen.add(key)
            keys.append(key)
    return keys


def make_workload(seed, probes, kind):
    rng = random.Random(seed)
    build_keys = draw_keys(rng, ROWS, ())
    if kind == "hit":
        probe_keys = [rng.choice(build_keys) for _ in range(probes)]
    else:
        probe_keys = draw_keys(rng, probes, build_keys)
    hashes = {key: bucket_and_tag(key) for key in set(build_keys) | set(probe_keys)}
    return build_keys, probe_keys, hashes


def check_table(engine, reference, hashes):
    errors = []
    stored = [slot[1] for word in engine.table for slot in word if slot is not None]
    if len(stored) != len(reference) or len(set(stored)) != len(stored):
        errors.append("table holds %d entries (%d rows) for %d keys" % (len(stored), len(set(stored)), len(reference)))
    for key, row in reference.items():
        bucket, tag = hashes[key]
        for _ in range(BUCKETS):
            word = engine.table[bucket]
            if any(slot == (tag, row) for slot in word) and engine.key_store[row] == key:
                break
            if not all(slot is not None for slot in word):
                errors.append("key %016x (row %d) not found from bucket %d" % (key, row, hashes[key][0]))
                break
            bucket = (bucket + 1) % BUCKETS
    return errors


def check_matches(probe_keys, matches, reference):
    errors = []
    for probe, key in enumerate(probe_keys):
        expected = [reference[key]] if key in reference else []
        if sorted(matches[probe]) != expected:
            errors.append("probe %d: matches %s, table has %s" % (probe, sorted(matches[probe]), expected))
    return errors


def check_drained(engine):
    leftovers = (sum(len(queue) for queues in engine.sub_queues for queue in queues)
                 + sum(len(queue) for queue in engine.continuations)
                 + sum(len(queue) for queue in engine.hit_queues)
                 + sum(len(buffer) for buffer in engine.egress)
                 + sum(engine.hit_reserved) + sum(engine.egress_reserved) + sum(engine.continuation_reserved))
    errors = []
    if leftovers or engine.outstanding or engine.retired != engine.count:
        errors.append("pipeline not drained: %d entries left, %d outstanding, %d of %d retired"
                      % (leftovers, engine.outstanding, engine.retired, engine.count))
    return errors


def build(engine, keys, hashes):
    engine.start_build(keys, hashes)
    while engine.build_busy():
        engine.build_step()
    reference = {key: row for row, key in enumerate(keys)}
    errors = check_table(engine, reference, hashes)
    if errors:
        raise ModelError("build: " + "; ".join(errors[:3]))
    return engine.cycle, reference


def probe(engine, keys, hashes, reference):
    engine.start_probe(keys, hashes)
    while engine.probe_busy():
        engine.probe_step()
    errors = check_matches(keys, engine.matches, reference) + check_drained(engine)
    if errors:
        raise ModelError("probe: %d errors, first: %s" % (len(errors), errors[0]))
    return engine.last_out + 1


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def run(task):
    config, seed, kind, probes = task
    started = time.time()
    build_keys, probe_keys, hashes = make_workload(seed, probes, kind)
    engine = Engine(config)
    build_cycles, reference = build(engine, build_keys, hashes)
    cycles = probe(engine, probe_keys, hashes, reference)

    result = dataclasses.asdict(config)
    result.update(seed=seed, kind=kind, probes=probes, cycles=cycles,
                  per_lane=probes / (config.lanes * cycles),
                  build_cycles=build_cycles, build_rate=ROWS / build_cycles,
                  tag_reads_per_probe=engine.tag_read_count / probes,
                  bank_load=engine.tag_read_count / (BANKS * cycles),
                  holds=engine.holds, key_conflicts=engine.key_conflicts,
                  seconds=time.time() - started)

    # first-match latency of probes that matched
    latencies = [out - accept for out, accept in zip(engine.first_out, engine.accept_cycle) if out is not None]
    bound = 7 if config.lanes == BEAT_TUPLES else 8
    if latencies:
        result.update(latency_mean=statistics.mean(latencies), latency_max=max(latencies),
                      latency_p99=percentile(latencies, 0.99),
                      latency_met=sum(1 for value in latencies if value <= bound) / len(latencies))
    return result


# Directed cases

def ring_case_keys(seed=5):
    rng = random.Random(seed)
    present = collections.defaultdict(list)
    absent = collections.defaultdict(list)
    while any(len(present[bucket]) < SLOTS or len(absent[bucket]) < 2 for bucket in range(8)):
        key = rng.getrandbits(64)
        bucket, _ = bucket_and_tag(key)
        if bucket >= 8:
            continue
        if len(present[bucket]) < SLOTS:
            present[bucket].append(key)
        elif len(absent[bucket]) < 2:
            absent[bucket].append(key)
    build_keys = [key for bucket in range(8) for key in present[bucket]]

    # Every beat sends one probe to each bank, all homed in full buckets, so the four
    # banks grant four full-bucket probes in one cycle and the continuations go round the ring.
    probe_keys = []
    for beat in range(16):
        base = 4 * (beat % 2)
        for lane in range(BANKS):
            bucket = base + lane
            if beat % 4 == 3:
                probe_keys.append(absent[bucket][beat // 8])
            else:
                probe_keys.append(present[bucket][(beat // 2 + lane) % SLOTS])
    return build_keys, probe_keys


def ring_case(config):
    build_keys, probe_keys = ring_case_keys()
    hashes = {key: bucket_and_tag(key) for key in set(build_keys) | set(probe_keys)}
    engine = Engine(config)
    _, reference = build(engine, build_keys, hashes)
    for bucket in range(8):
        if not all(slot is not None for slot in engine.table[bucket]):
            raise ModelError("ring case: bucket %d is not full after the build" % bucket)
    try:
        cycles = probe(engine, probe_keys, hashes, reference)
    except Hang as error:
        return "hang", str(error), engine.full_ring_cycles
    return "pass", "%d probes in %d cycles" % (len(probe_keys), cycles), engine.full_ring_cycles


def self_test():
    print("self test: hash against the matrix script", flush=True)
    check_hash([random.Random(9).getrandbits(64) for _ in range(200)] + [0, (1 << 64) - 1])

    # run a short workload and tamper with its results
    print("self test: the match and table checks must fail on bad results", flush=True)
    config = Config(lanes=4, depth=4, continuation=4, hit=4, egress=4)
    build_keys, probe_keys, hashes = make_workload(1, 4 * PACKET_BEATS, "hit")
    engine = Engine(config)
    _, reference = build(engine, build_keys, hashes)
    probe(engine, probe_keys, hashes, reference)
    lost = [list(rows) for rows in engine.matches]
    lost[10] = []
    doubled = [list(rows) for rows in engine.matches]
    doubled[20] = doubled[20] * 2
    wrong = dict(reference)
    wrong[probe_keys[30]] ^= 1
    if not check_matches(probe_keys, lost, reference):
        raise ModelError("self test: a lost match was not reported")
    if not check_matches(probe_keys, doubled, reference):
        raise ModelError("self test: a duplicated match was not reported")
    if not check_matches(probe_keys, engine.matches, wrong):
        raise ModelError("self test: a wrong row index was not reported")
    # pick four keys stored at home, one per tag bank and on four key banks
    chosen = {}
    key_banks = set()
    for row, key in enumerate(build_keys):
        bucket, tag = hashes[key]
        if bucket & 3 in chosen or row & 7 in key_banks or (tag, row) not in engine.table[bucket]:
            continue
        chosen[bucket & 3] = key
        key_banks.add(row & 7)
        if len(chosen) == BANKS:
            break
    quiet_keys = [chosen[bank] for bank in range(BANKS)]

    engine.table[hashes[build_keys[0]][0]] = [None] * SLOTS
    if not check_table(engine, reference, hashes):
        raise ModelError("self test: a cleared bucket was not reported")
    print("self test: lost, duplicated and wrong matches and a cleared bucket were all reported", flush=True)

    # check the no-conflict latency of one beat at each LANES
    for lanes, expected in ((4, [7, 7, 7, 7]), (3, [7, 7, 7, 8]), (2, [7, 7, 8, 8])):
        engine = Engine(dataclasses.replace(config, lanes=lanes))
        build(engine, build_keys, hashes)
        probe(engine, quiet_keys, hashes, reference)
        latencies = [out - accept for out, accept in zip(engine.first_out, engine.accept_cycle)]
        if latencies != expected:
            raise ModelError("self test: LANES=%d no-conflict latencies %s, expected %s" % (lanes, latencies, expected))
    print("self test: one beat of home hits leaves in 7 cycles, 8 for the second piece below LANES=4", flush=True)


def directed():
    results = []
    cases = [Config(lanes=4, depth=4, continuation=depth, hit=4, egress=4) for depth in (2, 3, 4)]
    cases.append(Config(lanes=4, depth=4, continuation=2, hit=2, egress=2))
    cases.append(Config(lanes=4, depth=4, continuation=2, hit=4, egress=4, new_places=1))
    cases.append(Config(lanes=4, depth=4, continuation=1, hit=4, egress=4, new_places=1))
    for config in cases:
        outcome, detail, ring_cycles = ring_case(config)
        expected = "pass" if config.new_places == 2 else "hang"
        print("ring case %-34s %-4s (%s), %d cycles with four full-bucket compares"
              % (config.label(), outcome, detail, ring_cycles), flush=True)
        if outcome != expected:
            raise ModelError("ring case %s: expected %s, got %s" % (config.label(), expected, outcome))
        if ring_cycles == 0:
            raise ModelError("ring case %s: the four banks never met full buckets together" % config.label())
        results.append((config, outcome, detail, ring_cycles))
    return results


# Sweep

def config_of(result):
    return Config(**{field.name: result[field.name] for field in dataclasses.fields(Config)})


def run_all(tasks, jobs, title):
    print("%s: %d runs on %d workers" % (title, len(tasks), jobs), flush=True)
    seeds = collections.Counter((config, kind) for config, _, kind, _ in tasks)
    done = collections.defaultdict(list)
    results = []
    with multiprocessing.Pool(jobs) as pool:
        for result in pool.imap_unordered(run, tasks):
            results.append(result)
            key = (config_of(result), result["kind"])
            done[key].append(result["per_lane"])
            if len(done[key]) == seeds[key]:
                print("  %-36s %-4s %.3f mean %.3f min per lane" % (
                    key[0].label(), key[1], statistics.mean(done[key]), min(done[key])), flush=True)
    return results


def summarize(results):
    groups = collections.defaultdict(list)
    for result in results:
        groups[(config_of(result), result["kind"])].append(result)
    summary = {}
    for key, runs in groups.items():
        rates = [run["per_lane"] for run in runs]
        summary[key] = {"mean": statistics.mean(rates), "min": min(rates), "runs": runs}
    return summary


def swept(config):
    return max(config.depth, config.continuation, config.hit, config.egress) <= 4


def smallest(summary, lanes, threshold, swept_only=True, rule="two"):
    candidates = [(config.flops(), -values["mean"], config) for (config, kind), values in summary.items()
                  if kind == "hit" and config.lanes == lanes and config.ingress_rule == rule
                  and config.new_places == 2 and values["min"] >= threshold and (swept(config) or not swept_only)]
    if not candidates:
        return None
    return min(candidates, key=lambda item: item[:2])[2]


def best(summary, lanes):
    candidates = [(values["mean"], config) for (config, kind), values in summary.items()
                  if kind == "hit" and config.lanes == lanes and config.ingress_rule == "two"]
    return max(candidates, key=lambda item: item[0])[1]


def pick(summary, lanes):
    return (smallest(summary, lanes, TARGET + MARGIN)
            or smallest(summary, lanes, TARGET + MARGIN, swept_only=False)
            or best(summary, lanes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--probes", type=int, default=4 * BEAT_TUPLES * PACKET_BEATS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3, 4])
    args = parser.parse_args()
    if args.probes % (BEAT_TUPLES * PACKET_BEATS):
        parser.error("--probes must be whole packets of %d tuples" % (BEAT_TUPLES * PACKET_BEATS))
    jobs = max(1, min(args.jobs, 4))
    seeds = list(range(1, args.seeds + 1))
    os.makedirs(OUTPUT_DIR, exist_ok=True)
    started = time.time()

    self_test()
    directed_results = directed()

    # sweep the depths under both ingress rules
    configs = [Config(lanes, depth, continuation, hit, egress, rule)
               for lanes in args.lanes
               for depth, continuation, hit, egress in itertools.product((2, 3, 4), (3, 4), (2, 4), (2, 4))
               for rule in ("two", "exact")]
    tasks = [(config, seed, "hit", args.probes) for config in configs for seed in seeds]
    results = run_all(tasks, jobs, "all-hit sweep")
    summary = summarize(results)

    # look past the sweep where it falls short
    short = [lanes for lanes in args.lanes if smallest(summary, lanes, TARGET + MARGIN) is None]
    deeper = [Config(lanes, depth, continuation, hit, egress)
              for lanes in short
              for depth, continuation, hit, egress in ((6, 4, 4, 4), (6, 4, 6, 4), (8, 4, 8, 4), (8, 8, 8, 8),
                                                       (16, 8, 8, 8))]
    if deeper:
        tasks = [(config, seed, "hit", args.probes) for config in deeper for seed in seeds]
        extra = run_all(tasks, jobs, "deeper queues for LANES %s" % short)
        results += extra
        summary.update(summarize(extra))

    # measure the chosen depths on absent keys
    chosen = {lanes: pick(summary, lanes) for lanes in args.lanes}
    tasks = [(config, seed, "miss", args.probes) for config in chosen.values() for seed in seeds]
    results += run_all(tasks, jobs, "all-miss runs")
    summary.update(summarize(results[-len(tasks):]))

    write_sweep(results)
    rows = report(summary, chosen, directed_results)
    write_chosen(rows)
    print("done in %.0f s" % (time.time() - started), flush=True)


def write_sweep(results):
    path = os.path.join(OUTPUT_DIR, "sweep.csv")
    fields = ["lanes", "depth", "continuation", "hit", "egress", "ingress_rule", "kind", "seed", "flops",
              "per_lane", "cycles", "build_rate", "tag_reads_per_probe", "bank_load", "holds", "key_conflicts",
              "latency_mean", "latency_p99", "latency_max", "latency_met"]
    ordered = sorted(results, key=lambda item: (item["lanes"], item["depth"], item["continuation"], item["hit"],
                                                item["egress"], item["ingress_rule"], item["kind"], item["seed"]))
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for result in ordered:
            row = {key: round(value, 4) if isinstance(value, float) else value for key, value in result.items()}
            row["flops"] = config_of(result).flops()
            writer.writerow(row)
    print("wrote %s" % os.path.relpath(path), flush=True)


def report(summary, chosen, directed_results):
    # print the sweep as a grid of mean per-lane figures
    print()
    print("All-hit probes per lane cycle, mean over seeds (two-place ingress rule, exact rule in brackets)")
    columns = list(itertools.product((2, 4), (2, 4)))
    for lanes in sorted(chosen):
        print()
        print("LANES=%d   " % lanes + "".join("   H=%d E=%d      " % column for column in columns))
        for depth, continuation in itertools.product((2, 3, 4), (3, 4)):
            cells = []
            for hit, egress in columns:
                config = Config(lanes, depth, continuation, hit, egress)
                two = summary[(config, "hit")]["mean"]
                exact = summary[(dataclasses.replace(config, ingress_rule="exact"), "hit")]["mean"]
                cells.append("  %.3f (%.3f)" % (two, exact))
            print("D=%d C=%d  " % (depth, continuation) + "".join(cells))

    # print the deeper queues
    deeper = sorted((config for (config, kind) in summary if kind == "hit" and config.depth > 4),
                    key=lambda config: (config.lanes, config.flops()))
    if deeper:
        print()
        print("Deeper queues, all-hit mean / min")
        for config in deeper:
            values = summary[(config, "hit")]
            print("  %-28s %6d flops  %.3f / %.3f" % (config.label(), config.flops(), values["mean"], values["min"]))

    # print the smallest depths per LANES
    print()
    print("Smallest depths per LANES for %.2f on every seed (flops of sub-queues, continuation buffers,"
          % (TARGET + MARGIN))
    print("hit queues and egress buffers), or the best run where none gets there")
    print()
    print("%5s %-13s %6s %13s %8s %13s %13s %13s %18s %6s" % (
        "LANES", "depths", "flops", "all-hit", "probes", "exact rule", "all-miss", "build rate",
        "latency mean/p99/max", "met"))
    rows = []
    for lanes in sorted(chosen):
        config = chosen[lanes]
        hit = summary[(config, "hit")]
        miss = summary[(config, "miss")]
        exact = summary.get((dataclasses.replace(config, ingress_rule="exact"), "hit"))
        runs = hit["runs"]
        build_rates = [run["build_rate"] for run in runs + miss["runs"]]
        if hit["min"] < TARGET + MARGIN:
            status = "short of target"
        elif swept(config):
            status = "meets"
        else:
            status = "meets beyond the swept depths"
        row = {
            "lanes": lanes, "depth": config.depth, "continuation": config.continuation, "hit": config.hit,
            "egress": config.egress, "flops": config.flops(), "status": status,
            "hit_mean": hit["mean"], "hit_min": hit["min"], "probes_per_cycle": hit["mean"] * lanes,
            "exact_rule_mean": exact["mean"] if exact else "", "exact_rule_min": exact["min"] if exact else "",
            "miss_mean": miss["mean"], "miss_min": miss["min"],
            "build_rate_mean": statistics.mean(build_rates), "build_rate_min": min(build_rates),
            "latency_mean": statistics.mean(run["latency_mean"] for run in runs),
            "latency_p99": max(run["latency_p99"] for run in runs),
            "latency_max": max(run["latency_max"] for run in runs),
            "latency_met": statistics.mean(run["latency_met"] for run in runs),
            "tag_reads_hit": statistics.mean(run["tag_reads_per_probe"] for run in runs),
            "tag_reads_miss": statistics.mean(run["tag_reads_per_probe"] for run in miss["runs"]),
            "bank_load": statistics.mean(run["bank_load"] for run in runs),
        }
        rows.append(row)
        print("%5d %-13s %6d %6.3f/%.3f %8.2f %13s %6.3f/%.3f %6.3f/%.3f %8.2f/%3d/%3d %5.1f%%  %s" % (
            lanes, "D%d C%d H%d E%d" % (config.depth, config.continuation, config.hit, config.egress),
            config.flops(), hit["mean"], hit["min"], row["probes_per_cycle"],
            "%6.3f/%.3f" % (exact["mean"], exact["min"]) if exact else "-", miss["mean"], miss["min"],
            row["build_rate_mean"], row["build_rate_min"], row["latency_mean"], row["latency_p99"],
            row["latency_max"], 100 * row["latency_met"], status))
    print()
    print("Figures are mean/min over seeds, per lane cycle except probes (per cycle) and the build rate")
    print("(inserts per cycle). Latency is from acceptance to the first match on m_axis, in cycles, and met")
    print("is the share of probes within the no-conflict latency (7 cycles at LANES=4, else 8).")
    for lanes in sorted(chosen):
        plain = smallest(summary, lanes, TARGET, swept_only=False)
        if plain is None:
            print("LANES=%d does not reach %.2f on every seed at any depth run" % (lanes, TARGET))
        elif plain != chosen[lanes]:
            print("LANES=%d reaches %.2f without margin at %s (%d flops, min %.3f)" % (
                lanes, TARGET, plain.label(), plain.flops(), summary[(plain, "hit")]["min"]))
        exact = smallest(summary, lanes, TARGET + MARGIN, rule="exact")
        if exact is not None:
            print("LANES=%d with the exact ingress rule meets %.2f at %s (%d flops, min %.3f)" % (
                lanes, TARGET + MARGIN, exact.label(), exact.flops(), summary[(exact, "hit")]["min"]))
    print()
    for config, outcome, detail, ring_cycles in directed_results:
        print("ring case %-34s %-4s %s" % (config.label(), outcome, detail))
    print()

    # Recommend the widest LANES that meets the target with margin at swept depths.
    met = [row for row in rows if row["status"] == "meets"]
    if met:
        row = met[-1]
        print("recommended: LANES=%d D=%d C=%d H=%d E=%d, figure of the worst seed" % (
            row["lanes"], row["depth"], row["continuation"], row["hit"], row["egress"]))
        print("FIGURE probes_per_lane_cycle %.3f" % row["hit_min"], flush=True)
    else:
        print("no LANES meets %.2f with a margin of %.2f" % (TARGET, MARGIN), flush=True)
    return rows


def write_chosen(rows):
    path = os.path.join(OUTPUT_DIR, "chosen.csv")
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: round(value, 4) if isinstance(value, float) else value
                             for key, value in row.items()})
    print("wrote %s" % os.path.relpath(path), flush=True)


if __name__ == "__main__":
    main()
