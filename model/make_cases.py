import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_records
import lrm_model as model

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

# dram layout shared by the cases, all below 2 MiB but for review_high
WORKLOAD_BASE = 0x040000
SEGMENT_BASES = [0x080000, 0x090000, 0x0A0000, 0x0B0000]
INDEX_BASE = 0x100000
INDEX_BASE_SECOND = 0x140000
INDEX_BASE_THIRD = 0x180000

# upper address bits set, with the low 22 bits near their carry
HIGH_INDEX_BASE = (0x35A5A << 22) | 0x3FC000
HIGH_SEGMENT_BASE = (0x0A5A5 << 22) | 0x3FF800


class CaseRetry(Exception):
    pass


# anchor keys

LOW_BYTE = {}
for _value in range(256):
    LOW_BYTE.setdefault(model.TABLE[_value] & 0xFF, []).append(_value)


# a byte value whose run is an anchor at every position
RUN_VALUE = next(v for v in range(256) if model.window_hash(bytes([v]) * 32) & 0xFF == 0)


def anchor_keys(rng):
    first_zero = model.rotl64(model.TABLE[0], 31)
    while True:
        middle = bytes(rng.randrange(256) for _ in range(30))
        core = model.window_hash(b"\0" + middle + b"\0") ^ first_zero ^ model.TABLE[0]
        for first in range(256):
            partial = core ^ model.rotl64(model.TABLE[first], 31)
            for last in LOW_BYTE.get(partial & 0xFF, ()):
                yield bytes([first]) + middle + bytes([last]), partial ^ model.TABLE[last]


def bucket_keys(rng, bucket_bits, count):
    keys = anchor_keys(rng)
    by_bucket = {}
    while True:
        key, value = next(keys)
        found = by_bucket.setdefault(model.bucket_of(value, bucket_bits), [])
        if all(model.check_of(value) != model.check_of(other) for _, other in found):
            found.append((key, value))
        if len(found) == count:
            return model.bucket_of(value, bucket_bits), found


def twin_key(rng, value, bucket_bits):
    # every window byte keeps its base value or takes another one, and the hash is linear over GF(2) in these
    # 32 choices, so a twin with the same check, bucket and low byte solves a linear system (retried until it can)
    mask = (((1 << 24) - 1) << 40) | (((1 << bucket_bits) - 1) << 8) | 0xFF
    while True:
        base = bytes(rng.randrange(256) for _ in range(32))
        other = bytes((b + rng.randrange(1, 256)) & 0xFF for b in base)
        target = (model.window_hash(base) ^ value) & mask
        basis = {}
        for i in range(32):
            vector = model.rotl64(model.TABLE[base[i]] ^ model.TABLE[other[i]], 31 - i) & mask
            choice = 1 << i
            while vector and vector.bit_length() - 1 in basis:
                pivot_vector, pivot_choice = basis[vector.bit_length() - 1]
                vector ^= pivot_vector
                choice ^= pivot_choice
            if vector:
                basis[vector.bit_length() - 1] = (vector, choice)
        choice = 0
        while target and target.bit_length() - 1 in basis:
            pivot_vector, pivot_choice = basis[target.bit_length() - 1]
            target ^= pivot_vector
            choice ^= pivot_choice
        if target:
            continue
        key = bytes(other[i] if choice >> i & 1 else base[i] for i in range(32))
        twin = model.window_hash(key)
        if twin != value:
            assert twin & mask == value & mask
            return key, twin


def put_key(data, end, key):
    assert end % 16 == 0 and end >= 31
    data[end - 31:end + 1] = key


def random_bytes(rng, length):
    return bytearray(rng.randrange(256) for _ in range(length))


def copy_within(data, source, length):
    for i in range(length):
        data.append(data[source + i])


# stream and dram image

class Case:
    def __init__(self, name, lanes, latency=(40, 300)):
        self.name = name
        self.lanes = lanes
        self.latency = latency
        self.beats = []
        self.image = {}
        self.regions = []
        self.marks = {}
        self.extra = {}
        self.full_rate = False

    def place(self, base, data):
        assert base % 32 == 0
        for i in range(0, len(data), 32):
            piece = bytes(data[i:i + 32])
            self.image[(base + i) >> 5] = piece + bytes(32 - len(piece))

    def config(self, opcode, bucket_bits=10, tag=0, segment_base=0, index_base=0, last=0):
        word = model.config_word(opcode, bucket_bits, tag, segment_base, index_base)
        self.beats.append((1, last, 0xFFFF, word))

    def stray(self, data, last):
        self.beats.append((0, last, (1 << len(data)) - 1, int.from_bytes(bytes(data), "little")))

    def segment(self, opcode, data, tag, segment_base, index_base, bucket_bits, inserts=None, empty_last=False):
        inserts = inserts or {}
        self.config(opcode, bucket_bits, tag, segment_base, index_base)
        count = (len(data) + 15) // 16
        if empty_last or count == 0:
            count += 1
        for number in range(count):
            for beat in inserts.get(number, ()):
                self.beats.append(beat)
            piece = bytes(data[16 * number:16 * number + 16])
            keep = (1 << len(piece)) - 1
            self.beats.append((0, int(number == count - 1), keep, int.from_bytes(piece, "little")))

    def both_passes(self, data, tag, segment_base, index_base, bucket_bits):
        self.place(segment_base, data)
        self.segment(model.OP_PASS1, data, tag, segment_base, index_base, bucket_bits)
        self.segment(model.OP_PASS2, data, tag, segment_base, index_base, bucket_bits)

    def region(self, index_base, bucket_bits):
        self.regions.append((index_base >> 5, 1 << bucket_bits))

    def mark(self, name):
        self.marks[name] = len(self.beats)

    def run(self, error_lines=(), upto=None):
        engine = model.Engine(self.lanes, self.image, error_lines)
        engine.feed(self.beats[:upto])
        return engine

    def write(self, engine, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        segments = [s["data"] for s in engine.segments if s["pass"] == 2]
        check_records.check_stream(engine.tokens, segments)
        with open(os.path.join(folder, "in.hex"), "w") as handle:
            for beat in self.beats:
                handle.write("%038x\n" % model.beat_word(*beat))
        with open(os.path.join(folder, "dram.hex"), "w") as handle:
            handle.write(hex_lines(self.image))
        with open(os.path.join(folder, "tok.hex"), "w") as handle:
            for word in engine.tokens:
                handle.write("%032x\n" % word)
        index_lines = 0
        with open(os.path.join(folder, "index.hex"), "w") as handle:
            for first, count in self.regions:
                handle.write("@%x\n" % first)
                for line in range(first, first + count):
                    handle.write("%064x\n" % int.from_bytes(engine.dram.lines.get(line, bytes(32)), "little"))
                index_lines += count
        longest = max([len(s) for s in segments] or [0])
        meta = [len(self.beats), len(engine.tokens), index_lines, self.lanes,
                self.latency[0], self.latency[1], longest, engine.bucket_reads, int(self.full_rate)]
        with open(os.path.join(folder, "meta.hex"), "w") as handle:
            for word in meta:
                handle.write("%08x\n" % word)
        for name, words in self.extra.items():
            with open(os.path.join(folder, name), "w") as handle:
                for word in words:
                    handle.write("%08x\n" % word)


def hex_lines(image):
    text = []
    expected = None
    for line in sorted(image):
        if line != expected:
            text.append("@%x" % line)
        text.append("%064x" % int.from_bytes(image[line], "little"))
        expected = line + 1
    return "\n".join(text) + "\n"


def bucket_anchors(segment, bucket, bucket_bits):
    return [p for p, value in segment["anchors"] if model.bucket_of(value, bucket_bits) == bucket]


def bucket_reads(segment, bucket):
    return sum(1 for missed, _ in segment["missed"] if missed == bucket)


def pass_two(engine, number=0):
    return [s for s in engine.segments if s["pass"] == 2][number]


def matches(segment):
    return [span for span in segment["surviving"]]


def summary(engine):
    parts = []
    for segment in engine.segments:
        if segment["pass"] == 2:
            fates = {}
            for candidate in segment["candidates"]:
                fates[candidate.fate] = fates.get(candidate.fate, 0) + 1
            covered = sum(e - s for s, e, _ in segment["surviving"])
            parts.append("%d bytes, %d anchors, %d bucket reads, %d candidates %s, %d matches over %d bytes"
                         % (len(segment["data"]), len(segment["anchors"]), segment["bucket_reads"],
                            len(segment["candidates"]), fates, len(segment["surviving"]), covered))
    return "; ".join(parts)


# cases

def make_workload(lanes, seed):
    rng = random.Random(seed)
    size = 262144
    data = bytearray()
    while len(data) < size:
        here = len(data)
        draw = rng.random()
        if here < 8192 or draw < 0.5:
            data.extend(random_bytes(rng, rng.randint(512, 6144)))
        elif draw < 0.7:
            distance = rng.randint(64, min(8192, here))
            copy_within(data, here - distance, rng.randint(64, 2048))
        elif draw < 0.85:
            distance = rng.randint(min(32768, here // 2), here - 64)
            copy_within(data, here - distance, rng.randint(256, min(4096, distance)))
        elif draw < 0.95:
            distance = rng.randint(1024, here - 64)
            length = rng.randint(1000, min(4000, distance))
            copy_within(data, here - distance, length)
            for _ in range(rng.randint(1, 3)):
                data[here + rng.randrange(length)] ^= rng.randint(1, 255)
        else:
            distance = rng.randint(here // 2, here - 64)
            copy_within(data, here - distance, rng.randint(4000, min(9000, distance)))
    data = data[:size]
    case = Case("workload", lanes)
    case.both_passes(data, 0x5A, WORKLOAD_BASE, INDEX_BASE, 12)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 12)
    engine = case.run()
    segment = pass_two(engine)
    if len(segment["surviving"]) < 50:
        raise CaseRetry("too few matches")
    return case, engine


def repeats(rng, size, smallest, largest):
    data = random_bytes(rng, 256)
    while len(data) < size:
        here = len(data)
        draw = rng.random()
        if draw < 0.35:
            data.extend(random_bytes(rng, rng.randint(smallest, largest)))
        else:
            distance = rng.randint(64, here)
            copy_within(data, here - distance, rng.randint(30, min(largest, distance)))
    return data[:size]


def make_latency(lanes, seed):
    rng = random.Random(seed)
    data = repeats(rng, 6100, 100, 700)
    case = Case("latency", lanes, (200, 300))
    case.both_passes(data, 0x33, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    if len(pass_two(engine)["surviving"]) < 8:
        raise CaseRetry("too few matches")
    return case, engine


def make_reset(lanes, seed):
    rng = random.Random(seed)
    first = repeats(rng, 3072, 100, 500)
    second = repeats(rng, 2048, 100, 500)
    case = Case("reset", lanes)
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE_SECOND)
    case.both_passes(first, 0x11, SEGMENT_BASES[0], INDEX_BASE_SECOND, 10)
    case.mark("second")
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE_THIRD)
    case.both_passes(second, 0x22, SEGMENT_BASES[1], INDEX_BASE_THIRD, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE_THIRD, 10)
    engine = case.run()
    alone = model.Engine(lanes, case.image)
    alone.feed(case.beats[case.marks["second"]:])
    if engine.tokens[-len(alone.tokens):] != alone.tokens:
        raise CaseRetry("second part depends on the first")
    if len(pass_two(engine, 0)["surviving"]) < 3 or len(pass_two(engine, 1)["surviving"]) < 3:
        raise CaseRetry("too few matches")
    case.extra["split.hex"] = [case.marks["second"], len(engine.tokens) - len(alone.tokens)]
    return case, engine


def make_errors(lanes, seed):
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    plain = repeats(rng, 1536, 100, 400)
    chunk_key, chunk_value = next(keys)
    failed_bucket = model.bucket_of(chunk_value, 10)
    second = random_bytes(rng, 2048)
    chunk = random_bytes(rng, 320)
    put_key(chunk, 160, chunk_key)
    second[192:512] = chunk
    second[1408:1728] = chunk
    failed_line = (INDEX_BASE >> 5) + failed_bucket

    case = Case("errors", lanes)
    case.place(SEGMENT_BASES[0], plain)
    case.place(SEGMENT_BASES[1], second)
    case.stray(random_bytes(rng, 16), 0)
    case.stray(random_bytes(rng, 7), 1)
    case.config(0)
    case.config(7, last=1)
    case.config(model.OP_STATUS)
    case.segment(model.OP_PASS2, plain, 3, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE)
    inside = {10: [(1, 0, 0xFFFF, model.config_word(model.OP_STATUS))],
              20: [(1, 1, 0xFFFF, model.config_word(model.OP_PASS1, 10, 9, SEGMENT_BASES[1], INDEX_BASE))]}
    case.segment(model.OP_PASS1, plain, 5, SEGMENT_BASES[0], INDEX_BASE, 10, inside, empty_last=True)
    case.segment(model.OP_PASS2, plain, 6, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.mark("faulty")
    case.segment(model.OP_PASS1, second, 7, SEGMENT_BASES[1], INDEX_BASE, 10)
    case.segment(model.OP_PASS2, second, 7, SEGMENT_BASES[1], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)

    engine = case.run([failed_line])
    clean = case.run()
    if any(s["surviving"] for s in [pass_two(engine, 0), pass_two(engine, 1)]):
        raise CaseRetry("a pass 2 without its pass 1 matched")
    normal = Case("normal", lanes)
    normal.image = case.image
    normal.both_passes(plain, 5, SEGMENT_BASES[0], INDEX_BASE, 10)
    if not pass_two(normal.run())["surviving"]:
        raise CaseRetry("the first segment has no repeat that would match")
    reads = [line for source, line in engine.dram.reads if line == failed_line]
    first_pass = [s for s in engine.segments if s["pass"] == 1]
    if first_pass[0]["writeouts"].get(failed_bucket, 0) != 0:
        raise CaseRetry("the first pass 1 writes the failing line")
    if first_pass[1]["writeouts"].get(failed_bucket, 0) != 1:
        raise CaseRetry("the failing line is written out more than once")
    if len(reads) < 2:
        raise CaseRetry("the failing line is not read in pass 2")
    if pass_two(engine, 2)["surviving"] == pass_two(clean, 2)["surviving"]:
        raise CaseRetry("the error response changes no record")
    case.extra["fail.hex"] = [failed_line]
    return case, engine


def make_review_far(lanes, seed):
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    by_bucket = {}
    while True:
        key, value = next(keys)
        bucket = model.bucket_of(value, 10)
        by_bucket.setdefault(bucket, []).append(key)
        other = bucket ^ 0x200
        if len(by_bucket[bucket]) >= 2 and len(by_bucket.get(other, [])) >= 2:
            break
    first_key, second_key = by_bucket[bucket][:2]
    third_key, fourth_key = by_bucket[other][:2]
    data = random_bytes(rng, 8192)
    put_key(data, 640, first_key)
    put_key(data, 1504, third_key)
    put_key(data, 2528, second_key)
    put_key(data, 3520, fourth_key)
    data[6016:6432] = data[384:800]
    case = Case("review_far", lanes)
    case.both_passes(data, 0x44, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    first_pass = engine.segments[0]
    if first_pass["writeouts"].get(bucket, 0) < 3:
        raise CaseRetry("the bucket is not written out three times")
    line = engine.dram.lines[(INDEX_BASE >> 5) + bucket]
    positions = [model.split_entry(entry)[2] for entry in model.line_entries(line)]
    if 640 not in positions or 2528 not in positions:
        raise CaseRetry("the bucket line lacks an entry")
    if not any(s <= 6272 - 31 and e > 6272 and d == 5632 for s, e, d in pass_two(engine)["surviving"]):
        raise CaseRetry("the far repeat is not matched")
    return case, engine


def make_review_tags(lanes, seed):
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    shared = random_bytes(rng, 608)
    put_key(shared, 256, next(keys)[0])
    other = random_bytes(rng, 512)
    other_key, other_value = next(keys)
    put_key(other, 256, other_key)

    def build(parts):
        data = bytearray()
        for part in parts:
            data.extend(part if isinstance(part, (bytes, bytearray)) else random_bytes(rng, part))
        return data

    first = build([304, shared, 496, other, 304, shared, 208, other, 96])
    second = build([704, shared, 896, shared, 150])
    third = build([208, other, 1008, other, 300])
    case = Case("review_tags", lanes)
    case.both_passes(first, 1, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.both_passes(second, 2, SEGMENT_BASES[1], INDEX_BASE, 10)
    case.mark("clear")
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE)
    case.both_passes(third, 1, SEGMENT_BASES[2], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    before = case.run(upto=case.marks["clear"])
    line = before.dram.lines.get((INDEX_BASE >> 5) + model.bucket_of(other_value, 10), bytes(32))
    stale = [model.split_entry(entry) for entry in model.line_entries(line)]
    if not any(check == model.check_of(other_value) and field == 1 for check, field, _ in stale):
        raise CaseRetry("the first segment's entry is gone before the clear")
    engine = case.run()
    expected = [(304, 304 + 608 + 496 + 512 + 304), (704, 704 + 608 + 896), (208, 208 + 512 + 1008)]
    for number, (source, target) in enumerate(expected):
        if not any(d == target - source for _, _, d in pass_two(engine, number)["surviving"]):
            raise CaseRetry("segment %d misses its repeat" % number)
    return case, engine


def make_review_edit(lanes, seed):
    rng = random.Random(seed)
    data = random_bytes(rng, 12288)
    data[7168:11264] = data[1024:5120]
    data[7168 + 2000] ^= 0x5A
    case = Case("review_edit", lanes)
    case.both_passes(data, 0x55, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    spans = [span for span in pass_two(engine)["surviving"] if span[2] == 6144]
    before = [span for span in spans if span[1] <= 9168]
    after = [span for span in spans if span[0] > 9168]
    if not before or not after or sum(e - s for s, e, _ in spans) < 3500:
        raise CaseRetry("the edited copy is not matched on both sides")
    return case, engine


def make_review_runs(lanes, seed):
    # pass 2 looks up a run's key only once in 256 bytes, so six anchor windows of other keys, laid end to end,
    # fill the comparators instead, and a longer copy after them gives a candidate inside a span already found
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    value = RUN_VALUE
    while True:
        pattern = bytes(rng.randrange(256) for _ in range(16))
        if model.window_hash(pattern * 2) & 0xFF == 0:
            break
    data = random_bytes(rng, 1024)
    windows = [128 + 96 * number for number in range(6)]
    for end in windows + [784, 848]:
        put_key(data, end, next(keys)[0])
    data.extend(bytes([value]) * 1536)
    data.extend(random_bytes(rng, 3585 - len(data)))
    data.extend(pattern * 100)
    data.extend(random_bytes(rng, 5409 - len(data)))
    for end in windows:
        data.extend(data[end - 31:end + 1])
    data.extend(random_bytes(rng, 5760 - len(data)))
    copy_within(data, 688, 200)
    data.extend(random_bytes(rng, 6144 - len(data)))
    case = Case("review_runs", lanes)
    case.both_passes(data, 0x66, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    segment = pass_two(engine)
    fates = [candidate.fate for candidate in segment["candidates"]]
    if "no track" not in fates or "covered" not in fates:
        raise CaseRetry("the windows do not fill the comparators")
    if fates.count("running") < 8:
        raise CaseRetry("the runs' candidates are not dropped under their chains")
    covered = sum(e - s for s, e, _ in segment["surviving"])
    if covered < 2500:
        raise CaseRetry("the runs are not matched")
    run_bucket = model.bucket_of(model.window_hash(bytes([value]) * 32), 10)
    if bucket_reads(segment, run_bucket) != 1:
        raise CaseRetry("the run's bucket is read more than once")
    return case, engine


def make_review_start(lanes, seed):
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    data = random_bytes(rng, 3072)
    data[0:32] = next(keys)[0]
    data[2049:2449] = data[0:400]
    case = Case("review_start", lanes)
    case.both_passes(data, 0x77, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    segment = pass_two(engine)
    if segment["anchors"][0][0] != 31:
        raise CaseRetry("no anchor at position 31")
    if not any(s == 2049 and d == 2049 for s, e, d in segment["surviving"]):
        raise CaseRetry("the repeat of the first bytes is not matched from its start")
    return case, engine


def make_review_spans(lanes, seed):
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    target_base = 2560
    target = random_bytes(rng, 1000)
    # the three keys lie close enough that every candidate is allocated before the first span starts
    put_key(target, 352, next(keys)[0])
    put_key(target, 448, next(keys)[0])
    put_key(target, 496, next(keys)[0])
    sources = [(256, 0, 400), (1004, 300, 496), (1636, 340, 1000)]
    data = random_bytes(rng, 4096)
    for place, start, end in sources:
        assert (place - start) % 16 == 0
        data[place:place + end - start] = target[start:end]
    data[target_base:target_base + 1000] = target
    case = Case("review_spans", lanes)
    case.both_passes(data, 0x88, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    segment = pass_two(engine)
    offsets = [target_base + start - place for place, start, _ in sources]
    if segment["resolver"].get("repeat", 0) < 1:
        raise CaseRetry("no trim is repeated")
    reach = target_base + 352 - 159
    wanted = [(reach, target_base + 340, offsets[0]), (target_base + 340, target_base + 1000, offsets[2])]
    if not all(span in segment["surviving"] for span in wanted):
        raise CaseRetry("the three spans do not resolve as planned")
    return case, engine


def make_review_bucket(lanes, seed):
    rng = random.Random(seed)
    bucket, keys = bucket_keys(rng, 10, 5)
    more_keys = anchor_keys(rng)
    while True:
        other_key, other_value = next(more_keys)
        other_bucket = model.bucket_of(other_value, 10)
        if other_bucket % model.WCB_LINES != bucket % model.WCB_LINES:
            break
    ends = [320, 384, 448, 512, 576]
    data = random_bytes(rng, 4096)
    for end, (key, _) in zip(ends, keys):
        put_key(data, end, key)
    put_key(data, 1024, other_key)
    data[2304:2688] = data[256:640]
    tag = 0x20

    # entries of another tag in slots 1 and 3 of the bucket and in slots 0 and 2 of the other one
    def stale():
        return model.make_entry(rng.randrange(1 << 24), tag + 1, rng.randrange(1, 4096))

    first_line = (INDEX_BASE >> 5) + bucket
    second_line = (INDEX_BASE >> 5) + other_bucket
    case = Case("review_bucket", lanes)
    case.image[first_line] = model.entries_line([0, stale(), 0, stale()])
    case.image[second_line] = model.entries_line([stale(), 0, stale(), 0])
    case.both_passes(data, tag, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()

    first_pass = engine.segments[0]
    if bucket_anchors(first_pass, bucket, 10) != ends + [end + 2048 for end in ends]:
        raise CaseRetry("the bucket's anchors are not the five keys twice")
    if first_pass["writeouts"].get(bucket, 0) < 2:
        raise CaseRetry("the bucket is written out only once")
    expected = [model.make_entry(model.check_of(value), tag, end) for end, (_, value) in zip(ends, keys)]
    if model.line_entries(engine.dram.lines[first_line]) != expected[:4]:
        raise CaseRetry("the bucket line is not the first four keys")
    other_entry = model.make_entry(model.check_of(other_value), tag, 1024)
    if model.line_entries(engine.dram.lines[second_line]) != [other_entry, 0, 0, 0]:
        raise CaseRetry("the other line keeps an entry of another tag")
    if not any(s <= 2304 and e >= 2688 and d == 2048 for s, e, d in pass_two(engine)["surviving"]):
        raise CaseRetry("the copy of the keys is not matched")
    return case, engine


def make_review_replay(lanes, seed):
    rng = random.Random(seed)
    bucket, keys = bucket_keys(rng, 10, 5)
    first, second_key, third, fourth, fifth = [key for key, _ in keys]
    twin, twin_value = twin_key(rng, keys[1][1], 10)
    layout = [(320, first), (352, second_key), (384, twin), (448, third), (512, fourth), (576, fourth),
              (640, fifth), (1056, second_key), (1600, first), (1664, twin), (1728, third),
              (3200, twin), (3264, fifth)]
    data = random_bytes(rng, 4096)
    for end, key in layout:
        put_key(data, end, key)
    data[2560:2816] = data[1536:1792]
    case = Case("review_replay", lanes)
    case.both_passes(data, 0x30, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()

    ends = sorted([end for end, _ in layout] + [2624, 2688, 2752])
    segment = pass_two(engine)
    if bucket_anchors(segment, bucket, 10) != ends:
        raise CaseRetry("the bucket's anchors differ from the layout")
    counts = {p: count for p, _, count in segment["results"]}
    if [counts[p] for p in ends[:7]] != [3, 2, 4, 3, 2, 2, 2]:
        raise CaseRetry("the sketch counts differ from the occurrences")

    # the same look-ups with the two anchors of one check taken newest first must read another number of lines
    values = {p: value for p, value in segment["anchors"]}
    order = list(ends)
    order[1], order[2] = order[2], order[1]
    reads = []
    for sequence in (ends, order):
        cache = model.BucketCache(0x30)
        for p in sequence:
            cache.look_up(bucket, model.check_of(values[p]), counts[p],
                          lambda b: engine.dram.lines.get((INDEX_BASE >> 5) + b, bytes(32)))
        reads.append(cache.reads)
    if reads[0] != bucket_reads(segment, bucket) or reads[0] == reads[1]:
        raise CaseRetry("the replay order does not change the bucket reads")
    return case, engine


def make_review_response(lanes, seed):
    rng = random.Random(seed)
    key, value = next(anchor_keys(rng))
    data = random_bytes(rng, 1536)
    put_key(data, 320, key)
    data[1024:1280] = data[256:512]
    case = Case("review_response", lanes, (300, 300))
    case.both_passes(data, 0x31, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    slots = [model.bucket_of(v, 10) % model.WCB_LINES for _, v in engine.segments[0]["anchors"]]
    if slots.count(model.bucket_of(value, 10) % model.WCB_LINES) != 2:
        raise CaseRetry("the key's buffer line is written out before the end of pass 1")
    segment = pass_two(engine)
    if segment["missed"] != [(model.bucket_of(value, 10), model.check_of(value))]:
        raise CaseRetry("the key is not the only look-up that reads")
    if [(s, e, d) for s, e, d in segment["surviving"]] != [(1024, 1280, 768)]:
        raise CaseRetry("the copy is not matched exactly")
    return case, engine


def make_review_tracks(lanes, seed):
    # four overlapping sources of one region give overlapping spans, so the fourth offset needs the last
    # comparator, and every span ends at byte 7 of a beat and starts at byte 8; the keys lie close enough that
    # all four candidates are allocated before the first span starts
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    region = random_bytes(rng, 528)
    for end in (224, 272, 320, 368):
        put_key(region, end, next(keys)[0])
    extents = [(0, 231), (88, 279), (152, 327), (216, 519)]
    data = random_bytes(rng, 512)
    places = []
    for start, end in extents:
        data.extend(random_bytes(rng, (start - len(data)) % 16 + 320))
        places.append(len(data))
        data.extend(region[start:end])
    data.extend(random_bytes(rng, (-len(data)) % 16 + 256))
    target = len(data)
    data.extend(region)
    data.extend(random_bytes(rng, 4096 - len(data)))
    case = Case("review_tracks", lanes)
    case.both_passes(data, 0x44, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    segment = pass_two(engine)
    offsets = [target + start - place for place, (start, _) in zip(places, extents)]
    used = {candidate.offset for candidate in segment["candidates"]
            if target <= candidate.position < target + 528 and candidate.fate == "span"}
    if not set(offsets) <= used:
        raise CaseRetry("the four offsets do not all give spans")
    if not any(s == target + 216 and e == target + 519 and d == offsets[3] for s, e, d in segment["surviving"]):
        raise CaseRetry("the fourth source is not matched over its extent")
    return case, engine


def make_review_lookup(lanes, seed):
    # two entries of the current tag with equal check bits in one line, the lower position in slot 0
    rng = random.Random(seed)
    key, value = next(anchor_keys(rng))
    data = random_bytes(rng, 4096)
    put_key(data, 512, key)
    data[2304:2816] = data[256:768]
    tag = 0x45
    line = (INDEX_BASE >> 5) + model.bucket_of(value, 10)
    check = model.check_of(value)
    case = Case("review_lookup", lanes)
    case.image[line] = model.entries_line([model.make_entry(check, tag, 512), 0,
                                           model.make_entry(check, tag, 3008), 0])
    case.both_passes(data, tag, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    if [s for s in engine.segments[0]["anchors"] if model.bucket_of(s[1], 10) == model.bucket_of(value, 10)] \
            != [(512, value), (2560, value)]:
        raise CaseRetry("the key's bucket holds other anchors")
    if model.line_entries(engine.dram.lines[line])[0::2] != model.line_entries(case.image[line])[0::2]:
        raise CaseRetry("the two entries do not stay in the line")
    if not any(s <= 2304 and e >= 2816 and d == 2048 for s, e, d in pass_two(engine)["surviving"]):
        raise CaseRetry("the copy is not matched from the lower entry")
    return case, engine


def make_review_trim(lanes, seed):
    # three spans in a row, of which the third cuts the second, after a long literal run, so that the first
    # span still waits in the resolver while the tokens are held
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    region = random_bytes(rng, 512)
    for end in (64, 160, 272):
        put_key(region, end, next(keys)[0])
    extents = [(0, 100), (112, 240), (200, 500)]
    data = random_bytes(rng, 256)
    places = []
    for start, end in extents:
        data.extend(random_bytes(rng, (start - len(data)) % 16 + 256))
        places.append(len(data))
        data.extend(region[start:end])
    data.extend(random_bytes(rng, (-len(data)) % 16 + 9216))
    target = len(data)
    data.extend(region)
    data.extend(random_bytes(rng, 12288 - len(data)))
    case = Case("review_trim", lanes)
    case.both_passes(data, 0x46, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    offsets = [target + start - place for place, (start, _) in zip(places, extents)]
    wanted = [(target, target + 100, offsets[0]), (target + 112, target + 200, offsets[1]),
              (target + 200, target + 500, offsets[2])]
    if pass_two(engine)["surviving"] != wanted:
        raise CaseRetry("the spans do not resolve as planned")
    return case, engine


def make_review_cover(lanes, seed):
    # anchors at the last byte of one group and the first byte of the next take two sources, and the first
    # one's span starts with its window, one byte below the second window, which it covers
    rng = random.Random(seed)
    for key, _ in anchor_keys(rng):
        follow = [b for b in range(256) if model.window_hash(key[1:] + bytes([b])) & 0xFF == 0]
        if follow:
            break
    region = random_bytes(rng, 512)
    region[80:112] = key
    region[112] = follow[0]
    data = random_bytes(rng, 513)
    second = len(data)
    data.extend(region[81:481])
    data.extend(random_bytes(rng, (-len(data)) % 16 + 256))
    first = len(data)
    data.extend(region[80:280])
    data.extend(random_bytes(rng, (-len(data)) % 16 + 256))
    target = len(data)
    data.extend(region)
    data.extend(random_bytes(rng, 4096 - len(data)))
    case = Case("review_cover", lanes)
    case.both_passes(data, 0x47, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    segment = pass_two(engine)
    fates = {(candidate.position, candidate.offset): candidate.fate for candidate in segment["candidates"]}
    if fates.get((target + 111, target + 80 - first)) != "span":
        raise CaseRetry("the first anchor gives no span")
    if fates.get((target + 112, target + 81 - second)) != "covered":
        raise CaseRetry("the second anchor is not covered")
    return case, engine


def make_review_repeat(lanes, seed):
    # two anchors of one buffer line alternate in a repeated block, so that each would write the other out in
    # every period without the drop of an anchor equal to a write-out in flight
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    seen = {}
    while True:
        key, value = next(keys)
        bucket = model.bucket_of(value, 10)
        partner = seen.get(bucket ^ 0x200)
        if partner is not None:
            break
        seen.setdefault(bucket, (key, value))
    block = partner[0] + key
    pair = {partner[1], value}

    # five checks of a third bucket just before the end, on a line that the flush reaches early, so that its full
    # line is still being written out then
    while True:
        last_bucket, last_keys = bucket_keys(rng, 10, 5)
        if last_bucket % model.WCB_LINES < 128 and last_bucket % model.WCB_LINES != bucket % model.WCB_LINES:
            break
    prefix = 256
    periods = 320
    data = random_bytes(rng, prefix)
    data.extend(block * periods)
    data.extend(random_bytes(rng, 256))
    data.extend(bytes([RUN_VALUE]) * 1536)
    tail = random_bytes(rng, 384)
    ends = [64, 96, 128, 160, 192]
    for end, (last_key, _) in zip(ends, last_keys):
        put_key(tail, end, last_key)
    data.extend(tail)

    case = Case("review_repeat", lanes, (300, 300))
    case.full_rate = True
    case.segment(model.OP_PASS1, data, 0x48, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()

    segment = engine.segments[0]
    inside = [(p, v) for p, v in segment["anchors"] if prefix + 31 <= p < prefix + 64 * periods]
    if len(inside) != 2 * periods or {v for _, v in inside} != pair:
        raise CaseRetry("the repeated block has other anchors")
    if bucket_anchors(segment, last_bucket, 10) != [len(data) - 384 + end for end in ends]:
        raise CaseRetry("the third bucket has other anchors")
    for key_value in pair:
        line = engine.dram.lines[(INDEX_BASE >> 5) + model.bucket_of(key_value, 10)]
        positions = [model.split_entry(entry)[2] for entry in model.line_entries(line)]
        if positions[0] not in (prefix + 31, prefix + 63) or positions[1:] != [0, 0, 0]:
            raise CaseRetry("a line of the pair holds more than its first anchor")
    return case, engine


class VictimCache(model.BucketCache):
    # the sequential cache, noting the way that each eviction of a full set takes
    def __init__(self, tag):
        super().__init__(tag)
        self.evicted = []

    def look_up(self, bucket, check, count, read_bucket):
        ways = list(self.sets[bucket % model.CACHE_SETS])
        source = super().look_up(bucket, check, count, read_bucket)
        after = self.sets[bucket % model.CACHE_SETS]
        if all(ways) and ways != after:
            self.evicted.append(next(way for way in range(model.CACHE_WAYS) if ways[way] != after[way]))
        return source


def make_review_sets(lanes, seed):
    # sixteen sets with five check values each, every value two to four times in random order, so that the sets
    # fill, evict by count and position, and hit again
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    by_bucket = {}
    while sum(1 for found in by_bucket.values() if len(found) >= 5) < 16:
        key, value = next(keys)
        found = by_bucket.setdefault(model.bucket_of(value, 10), [])
        if len(found) < 5 and all(model.check_of(value) != model.check_of(other) for _, other in found):
            found.append((key, value))
    chosen = [found for found in by_bucket.values() if len(found) == 5][:16]
    occurrences = []
    for found in chosen:
        for key, _ in found:
            occurrences.extend([key] * rng.randint(2, 4))
    rng.shuffle(occurrences)
    data = random_bytes(rng, 64 * (len(occurrences) + 2))
    for number, key in enumerate(occurrences):
        put_key(data, 64 * (number + 1) + 48, key)

    case = Case("review_sets", lanes)
    case.both_passes(data, 0x49, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()

    segment = pass_two(engine)
    cache = VictimCache(0x49)
    values = dict(segment["anchors"])
    for p, source, count in segment["results"]:
        if source is not None:
            cache.look_up(model.bucket_of(values[p], 10), model.check_of(values[p]), count,
                          lambda b: engine.dram.lines.get((INDEX_BASE >> 5) + b, bytes(32)))
    if cache.reads != segment["bucket_reads"]:
        raise CaseRetry("the replayed cache reads another number of lines")
    if any(cache.evicted.count(way) < 4 for way in range(model.CACHE_WAYS)):
        raise CaseRetry("some way is evicted from a full set fewer than four times")
    return case, engine


def make_review_offsets(lanes, seed):
    # six candidates at six offsets arrive together, the sixth runs a long span, and the second offset returns
    # after its own span has ended, just after that long span has ended too
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    target = 8192
    ends = [target + 48 + 64 * i for i in range(6)]
    last_end = ends[5] + 3104
    offsets = [4409, 4096, 4405, 4353, 4101, 7900]
    extents = [(end - 31, end + 1) for end in ends]
    extents[1] = (ends[1] - 33, ends[1] + 31)
    extents[5] = (ends[5] - 31, last_end - 200)
    data = random_bytes(rng, 12288)
    for end, offset, (start, stop) in zip(ends, offsets, extents):
        put_key(data, end, next(keys)[0])
        data[start - offset:stop - offset] = data[start:stop]
    put_key(data, last_end, next(keys)[0])
    data[last_end - 31 - offsets[1]:last_end + 300 - offsets[1]] = data[last_end - 31:last_end + 300]

    case = Case("review_offsets", lanes, (200, 300))
    case.both_passes(data, 0x4A, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()

    segment = pass_two(engine)
    taken = [(candidate.position, candidate.offset, candidate.fate, candidate.chain)
             for candidate in segment["candidates"] if target <= candidate.position <= last_end + 300]
    wanted = list(zip(ends, offsets)) + [(last_end, offsets[1])]
    if [(p, d) for p, d, _, _ in taken if (p, d) in wanted] != wanted:
        raise CaseRetry("the seven anchors do not give their candidates in order")
    if any(d not in offsets for _, d, _, _ in taken) or any(p in ends and f != "span" for p, _, f, _ in taken):
        raise CaseRetry("another offset or a lost candidate among the anchors")
    chains = {p: chain for p, _, _, chain in taken}
    if chains[ends[5]][1] != extents[5][1] or chains[ends[1]][1] != extents[1][1] \
            or chains[last_end][1] < last_end + 300:
        raise CaseRetry("the spans do not run as planned")
    return case, engine


def make_review_nested(lanes, seed):
    # the later anchor's span reaches back past the start of the earlier anchor's shorter span, which ends first
    # and has to wait behind it
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    target = 2560
    first_end = target + 112
    second_end = target + 208
    extents = [(first_end - 31, first_end + 33, 2000), (second_end - 159, second_end + 300, 1200)]
    data = random_bytes(rng, 4096)
    put_key(data, first_end, next(keys)[0])
    put_key(data, second_end, next(keys)[0])
    for start, stop, offset in extents:
        data[start - offset:stop - offset] = data[start:stop]
    early = next(keys)[0]
    data[0:32] = early
    data[96:128] = early
    case = Case("review_nested", lanes)
    case.both_passes(data, 0x4B, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    segment = pass_two(engine)
    spans = [(start, stop, offset) for start, stop, offset in segment["spans"] if start >= target]
    if spans != [(extents[1][0], extents[1][1], 1200), (extents[0][0], extents[0][1], 2000)]:
        raise CaseRetry("the two spans do not nest as planned")
    if (extents[1][0], extents[1][1], 1200) not in segment["surviving"]:
        raise CaseRetry("the longer span does not survive")
    if not any(candidate.position == 127 and candidate.offset == 96 for candidate in segment["candidates"]):
        raise CaseRetry("the repeat at the segment start gives no candidate")
    return case, engine


def make_track_pieces(lanes, seed):
    # a short span on track 0 ends just below the window of a second candidate, which is allocated before that
    # window and so takes track 1, where its span runs on for three continuation pieces
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    first_end = 6208
    second_end = first_end + 64
    long_stop = second_end + 4000
    extents = [(first_end - 31, first_end + 33, first_end - 31 - 4800),
               (second_end - 31, long_stop, second_end - 31 - 512)]
    data = random_bytes(rng, 11264)
    put_key(data, first_end, next(keys)[0])
    put_key(data, second_end, next(keys)[0])
    for start, stop, offset in extents:
        data[start - offset:stop - offset] = data[start:stop]

    case = Case("track_pieces", lanes)
    case.both_passes(data, 0x4C, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()

    segment = pass_two(engine)
    taken = {(candidate.position, candidate.offset): candidate for candidate in segment["candidates"]}
    first = taken.get((first_end, extents[0][2]))
    second = taken.get((second_end, extents[1][2]))
    if first is None or second is None or first.fate != "span" or second.fate != "span":
        raise CaseRetry("the two anchors do not both give spans")
    if first.track != 0 or second.track != 1:
        raise CaseRetry("the long span does not run on track 1")
    start = second_end - 31
    wanted = [(start, start + 1024), (start + 1024, start + 2048), (start + 2048, start + 3072),
              (start + 3072, long_stop)]
    if second.pieces != wanted:
        raise CaseRetry("the long span does not give four pieces")
    if (extents[0][0], extents[0][1], extents[0][2]) not in segment["surviving"] \
            or any((s, e, extents[1][2]) not in segment["surviving"] for s, e in wanted):
        raise CaseRetry("the spans do not survive as planned")
    return case, engine


def make_bist(lanes, seed):
    rng = random.Random(seed)
    data = repeats(rng, 1024, 100, 300)
    case = Case("bist", lanes)
    case.stray(random_bytes(rng, 16), 1)
    case.config(model.OP_STATUS)
    case.config(model.OP_BIST)
    case.config(model.OP_STATUS)
    case.both_passes(data, 0x99, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.segment(model.OP_PASS1, b"", 0x9A, SEGMENT_BASES[1], INDEX_BASE, 10)
    case.segment(model.OP_PASS2, b"", 0x9A, SEGMENT_BASES[1], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    if not pass_two(engine)["surviving"]:
        raise CaseRetry("no match after the run")
    return case, engine


def make_review_sketch(lanes, seed):
    # for each pair of sketch rows an anchor that occurs once, whose second row alone keeps the count 1 while
    # colliding anchors raise its other seven counters to 2. DRAM holds an older entry of its check, which a
    # look-up would take as a candidate
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    singles = []
    while len(singles) < 4:
        key, value = next(keys)
        if all(model.bucket_of(value, 10) != model.bucket_of(other, 10) for _, other in singles):
            singles.append((key, value))
    wanted = {}
    for number, (_, value) in enumerate(singles):
        indices = model.sketch_indices(value)
        for row in range(model.SKETCH_ROWS):
            if row != 2 * number + 1:
                wanted[(row, indices[row])] = (number, indices[2 * number + 1])
    colliders = {}
    while len(colliders) < len(wanted):
        key, value = next(keys)
        indices = model.sketch_indices(value)
        for row in range(model.SKETCH_ROWS):
            goal = wanted.get((row, indices[row]))
            if goal is not None and (row, indices[row]) not in colliders and indices[2 * goal[0] + 1] != goal[1]:
                colliders[(row, indices[row])] = key
                break

    ends = []
    data = random_bytes(rng, 64 * (len(colliders) + len(singles) + 2))
    order = [key for key, _ in singles] + list(colliders.values())
    rng.shuffle(order)
    for number, key in enumerate(order):
        ends.append(64 * (number + 1) + 48)
        put_key(data, ends[-1], key)

    tag = 0x4C
    case = Case("review_sketch", lanes)
    for number, (_, value) in enumerate(singles):
        line = (INDEX_BASE >> 5) + model.bucket_of(value, 10)
        case.image[line] = model.entries_line([model.make_entry(model.check_of(value), tag, 40 + number), 0, 0, 0])
    case.both_passes(data, tag, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()

    first_pass = engine.segments[0]
    sketch = [[0] * model.SKETCH_COUNTERS for _ in range(model.SKETCH_ROWS)]
    for _, value in first_pass["anchors"]:
        for row, index in enumerate(model.sketch_indices(value)):
            sketch[row][index] += 1
    for number, (_, value) in enumerate(singles):
        counts = [sketch[row][index] for row, index in enumerate(model.sketch_indices(value))]
        odd = 2 * number + 1
        if counts[odd] != 1 or min(counts[:odd] + counts[odd + 1:]) < 2:
            raise CaseRetry("an anchor's rows do not give the planned counts")
    segment = pass_two(engine)
    if segment["bucket_reads"] != 0 or segment["candidates"]:
        raise CaseRetry("some anchor is looked up")
    return case, engine


def make_review_high(lanes, seed):
    # index and segment bases with high address bits set on both sides of a carry out of the low part, so the
    # clear, the write-outs, the bucket reads and the line fetches all use every upper address bit
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    data = random_bytes(rng, 4096)
    for end in (320, 1200, 1904):
        put_key(data, end, next(keys)[0])
    data[2304:2560] = data[192:448]
    data[3072:3584] = data[1024:1536]
    data[3600:4000] = data[1700:2100]
    index_base = HIGH_INDEX_BASE
    segment_base = HIGH_SEGMENT_BASE
    tag = 0x4D
    case = Case("review_high", lanes)
    first = index_base >> 5
    for line in range(first, first + 1024, 37):
        case.image[line] = model.entries_line([model.make_entry(rng.randrange(1 << 24), tag, rng.randrange(1, 4096))
                                               for _ in range(model.SLOTS)])
    case.config(model.OP_CLEAR, 10, 0, 0, index_base)
    case.both_passes(data, tag, segment_base, index_base, 10)
    case.config(model.OP_STATUS)
    case.region(index_base, 10)
    engine = case.run()
    segment = pass_two(engine)
    buckets = {model.bucket_of(value, 10) for _, value in segment["anchors"]}
    if not any(b < 512 for b in buckets) or not any(b >= 512 for b in buckets):
        raise CaseRetry("the anchors do not reach both sides of the carry")
    if len(segment["surviving"]) < 3:
        raise CaseRetry("too few matches")
    return case, engine


CLUSTER = 8 * model.LITERAL_CUT + 256


def clean_block(rng, keys, length, ends, lanes):
    # random bytes with anchors only at the given window ends
    while True:
        block = random_bytes(rng, length)
        for end in ends:
            put_key(block, end, next(keys)[0])
        if [p for p, _ in model.segment_anchors(bytes(block), lanes)] == list(ends):
            return block


def make_review_cluster(lanes, seed):
    # six short repeats close together, eight full literal runs after the segment start, so that behind a held
    # token port four spans wait for the tail, a fifth waits for room and the literal run before them must still
    # go out. the spans after them wait in the comparators until the port is released
    rng = random.Random(seed)
    keys = anchor_keys(rng)

    # spans A and B start together under the longer span P, which cuts A to nothing and B to 100 bytes. A ends
    # before the window of B and comes first, so B survives. B takes a lower comparator than A, because X, whose
    # candidate is a twin of its window, frees one just before B is allocated. P is anchored after the
    # allocation beats of A and B, so that it does not yet run when they are allocated
    block = clean_block(rng, keys, 400, (176, 224, 320, 352), lanes)
    twin, _ = twin_key(rng, model.window_hash(bytes(block[145:177])), 10)
    twin_block = bytearray(block)
    twin_block[145:177] = twin

    # four pairs in which the longer R cuts Q to 64 bytes, with a Q alone between the second and third pair, so
    # that the cuts fall on each of the four resolver entries
    pair = clean_block(rng, keys, 224, (48, 192), lanes)

    # the sources come first, so that the one repeat among them, of A in the source of B, ends early
    data = bytearray()
    sources = {}
    for name, content, first, stop in (("x", twin_block, 140, 190), ("p", block, 0, 300), ("a", block, 200, 350),
                                       ("b", block, 200, 400), ("q", pair, 0, 112), ("r", pair, 64, 224)):
        data.extend(random_bytes(rng, 64 + (-len(data)) % 16))
        sources[name] = len(data) - first
        data.extend(content[first:stop])
    regions = []
    for number in range(6):
        regions.append(len(data) + (-len(data)) % 16)
        data.extend(random_bytes(rng, regions[-1] + 160 - len(data)))
        put_key(data, regions[-1] + 64, next(keys)[0])
    data.extend(random_bytes(rng, CLUSTER - len(data)))

    starts = []
    for source in regions:
        starts.append(len(data))
        data.extend(data[source + 16:source + 112])
        data.extend(random_bytes(rng, 32))
    data.extend(random_bytes(rng, 96 + (-len(data)) % 16))
    target = len(data)
    data.extend(block)
    pairs = []
    for number in range(5):
        # the pair after the short one starts 256 bytes or more after its key, so that its key is looked up again
        gap = 160 if number == 3 else 32
        data.extend(random_bytes(rng, gap + (-len(data)) % 16))
        pairs.append(len(data))
        data.extend(pair[:112] if number == 2 else pair)
    data.extend(random_bytes(rng, CLUSTER + 2560 - len(data)))

    case = Case("review_cluster", lanes, (40, 100))
    case.both_passes(data, 0x4E, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    segment = pass_two(engine)
    offsets = {name: target - source for name, source in sources.items()}
    cluster = [(start, start + 96, start - source - 16) for start, source in zip(starts, regions)]
    p_span = (target + 224 - 159, target + 300, offsets["p"])
    a_span = (target + 200, target + 350, offsets["a"])
    b_span = (target + 200, target + 400, offsets["b"])
    cuts = []
    for number, place in enumerate(pairs):
        if number == 2:
            cuts.append((place, place + 112, place - sources["q"]))
        else:
            cuts.append((place, place + 64, place - sources["q"]))
            cuts.append((place + 64, place + 224, place - sources["r"]))
    late = [span for span in segment["surviving"] if span[0] >= CLUSTER]
    if late != cluster + [p_span, (target + 300, target + 400, offsets["b"])] + cuts:
        raise CaseRetry("the repeats do not resolve as planned")
    fates = {(candidate.position, candidate.offset): candidate.fate for candidate in segment["candidates"]}
    if fates.get((target + 176, offsets["x"])) != "window" \
            or [s for s in segment["spans"] if target <= s[0] < target + 400] != [p_span, a_span, b_span]:
        raise CaseRetry("the candidates after the repeats do not act as planned")
    if model.resolve_spans([p_span, b_span, a_span]) == model.resolve_spans([p_span, a_span, b_span]):
        raise CaseRetry("the order of the two spans that start together changes nothing")
    return case, engine


def make_review_staging(lanes, seed):
    # four anchors alternate between the two buckets of one buffer line, so that the fourth finds both staging
    # slots of the line taken. its line is read in the cycle in which the first write-out clears its slot, so it
    # must take that slot at once, else pass 1 waits for the second write-out and the pair block after it stalls
    # the input
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    found = {}
    while True:
        key, value = next(keys)
        bucket = model.bucket_of(value, 10)
        found.setdefault(bucket, []).append(key)
        if len(found[bucket]) >= 2 and len(found.get(bucket ^ 0x200, [])) >= 2:
            break
    line = bucket % model.WCB_LINES
    ends = [256, 512, 2112, 2240]
    order = [found[bucket][0], found[bucket ^ 0x200][0], found[bucket][1], found[bucket ^ 0x200][1]]
    while True:
        data = random_bytes(rng, ends[-1] + 64)
        for end, key in zip(ends, order):
            data[end - 31:end + 1] = key
        if [p for p, _ in model.segment_anchors(bytes(data), lanes)] == ends:
            break

    # a block of two anchors on two other lines, whose alternation is not dropped as a repeat
    while True:
        first_key, first_value = next(keys)
        second_key, second_value = next(keys)
        lines = {model.bucket_of(value, 10) % model.WCB_LINES for value in (first_value, second_value)}
        if len(lines) == 2 and line not in lines:
            break
    periods = 40
    data.extend((first_key + second_key) * periods)
    data.extend(random_bytes(rng, 256))

    case = Case("review_staging", lanes, (100, 100))
    case.full_rate = True
    case.segment(model.OP_PASS1, data, 0x49, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    segment = engine.segments[0]
    if segment["writeouts"].get(bucket, 0) != 2 or segment["writeouts"].get(bucket ^ 0x200, 0) != 2:
        raise CaseRetry("the buffer line is not written out as planned")
    block_start = ends[-1] + 64
    inside = [p for p, _ in segment["anchors"] if block_start <= p < block_start + 64 * periods]
    if len(inside) != 2 * periods:
        raise CaseRetry("the pair block has other anchors")
    return case, engine


def make_review_pop(lanes, seed):
    # span B of 100 bytes and span S, which starts 10 bytes later and is longer, so that S cuts B to nothing.
    # while S waits under trim no survivor is left, and the literal run up to the cut limit, which S starts
    # before, must wait for S
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    start = 5600
    cut = 10
    length = 700
    while True:
        content = random_bytes(rng, cut + length)
        content[9:41] = next(keys)[0]
        content[cut + 200 - 31:cut + 201] = next(keys)[0]
        data = random_bytes(rng, 512)
        first = len(data)
        data.extend(content[:100])
        data.extend(random_bytes(rng, 512))
        second = len(data)
        data.extend(content[cut:])
        data.extend(random_bytes(rng, start - len(data)))
        data.extend(content)
        data.extend(random_bytes(rng, 4096))
        anchors = {p for p, _ in model.segment_anchors(bytes(data), lanes)}
        if {first + 40, second + 200, start + 40, start + cut + 200} <= anchors:
            break
    case = Case("review_pop", lanes)
    case.both_passes(data, 0x4F, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    segment = pass_two(engine)
    b_span = (start, start + 100, start - first)
    s_span = (start + cut, start + cut + length, start + cut - second)
    if segment["spans"] != [b_span, s_span] or segment["surviving"] != [s_span]:
        raise CaseRetry("the two spans do not resolve as planned")
    return case, engine


def make_review_carry(lanes, seed):
    # the match bytes of the first pass 2 cross 65,536 on its last match record. a pass 1 of another segment
    # keeps that sum in the status record, and its pass 2, which finds no match, clears it
    rng = random.Random(seed)
    data = random_bytes(rng, 16384)
    while len(data) < 98304:
        copy_within(data, rng.randrange(16384 - 4096), rng.randint(1024, 4096))
        data.extend(random_bytes(rng, rng.randint(32, 256)))
    trial = Case("review_carry", lanes)
    trial.both_passes(data, 0x3C, WORKLOAD_BASE, INDEX_BASE, 10)
    total = 0
    for start, end, _ in pass_two(trial.run())["surviving"]:
        total += end - start
        if total >= 65536:
            break
    data = data[:end] + random_bytes(rng, rng.randint(64, 512))
    other = random_bytes(rng, 2048)
    case = Case("review_carry", lanes)
    case.both_passes(data, 0x3C, WORKLOAD_BASE, INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.place(SEGMENT_BASES[0], other)
    case.segment(model.OP_PASS1, other, 0x3D, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.segment(model.OP_PASS2, other, 0x3D, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    lengths = [end - start for start, end, _ in pass_two(engine, 0)["surviving"]]
    if sum(lengths) < 65536 or sum(lengths) - lengths[-1] >= 65536:
        raise CaseRetry("the last match record does not cross 65,536")
    if pass_two(engine, 1)["surviving"]:
        raise CaseRetry("the second segment has a match")
    return case, engine


def make_tag_order(lanes, seed):
    # two pass 1 segments of different tags, then the pass 2 of the earlier one
    rng = random.Random(seed)
    first = repeats(rng, 4000, 100, 500)
    second = repeats(rng, 3000, 100, 500)
    alone = Case("tag_order", lanes)
    alone.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE)
    alone.both_passes(first, 1, SEGMENT_BASES[0], INDEX_BASE, 10)
    if len(pass_two(alone.run())["surviving"]) < 4:
        raise CaseRetry("the first segment has too few repeats")

    case = Case("tag_order", lanes)
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE)
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE_SECOND)
    case.place(SEGMENT_BASES[0], first)
    case.place(SEGMENT_BASES[1], second)
    case.segment(model.OP_PASS1, first, 1, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.segment(model.OP_PASS1, second, 2, SEGMENT_BASES[1], INDEX_BASE_SECOND, 10)
    case.segment(model.OP_PASS2, first, 1, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    case.region(INDEX_BASE_SECOND, 10)
    return case, case.run()


def make_token_hold(lanes, seed):
    # a BIST beat after a pass 2 and after a status request, and a last BIST beat that the bench replaces with a
    # run from the test pins
    rng = random.Random(seed)
    first = repeats(rng, 4000, 100, 500)
    second = repeats(rng, 4000, 100, 500)
    case = Case("token_hold", lanes, (40, 100))
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE)
    case.both_passes(first, 0x21, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_BIST)
    case.config(model.OP_STATUS)
    case.config(model.OP_BIST)
    case.config(model.OP_STATUS)
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE_SECOND)
    case.both_passes(second, 0x22, SEGMENT_BASES[1], INDEX_BASE_SECOND, 10)
    case.config(model.OP_BIST)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    case.region(INDEX_BASE_SECOND, 10)
    engine = case.run()
    for number in range(2):
        if len(pass_two(engine, number)["surviving"]) < 4:
            raise CaseRetry("segment %d has too few repeats" % number)
    return case, engine


def make_repeat(lanes, seed):
    rng = random.Random(seed)
    block = random_bytes(rng, 4096)
    data = block * 64
    case = Case("repeat", lanes, (300, 300))
    case.full_rate = True
    case.config(model.OP_CLEAR, 12, 0, 0, INDEX_BASE)
    case.both_passes(data, 0x5B, WORKLOAD_BASE, INDEX_BASE, 12)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 12)
    engine = case.run()
    if len(model.segment_anchors(block, lanes)) < 8:
        raise CaseRetry("the block has too few anchors")
    return case, engine


def period_anchors(pattern, lanes):
    # anchors of one period of a long run of the pattern, from a point where both the period and the lane groups
    # start again
    span = math.lcm(len(pattern), lanes)
    start = -(-32 // span) * span
    data = pattern * ((start + span) // len(pattern))
    return [(p - start, value) for p, value in model.segment_anchors(data, lanes) if p >= start]


def periodic_pattern(rng, period, lanes, least):
    while True:
        pattern = bytes(rng.randrange(256) for _ in range(period))
        anchors = period_anchors(pattern, lanes)
        if len(anchors) >= least:
            return pattern, anchors


def make_repeat_periods(lanes, seed):
    # short periods in pass 2, each segment twice the delay line long so that its input shows the compare rate
    rng = random.Random(seed)
    size = 32768
    case = Case("repeat_periods", lanes, (300, 300))
    case.full_rate = True
    for number, (period, least) in enumerate([(8, 1), (64, 2), (128, 2)]):
        pattern, _ = periodic_pattern(rng, period, lanes, least)
        data = pattern * (size // period)
        case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE)
        case.both_passes(data, 0x71 + number, SEGMENT_BASES[number], INDEX_BASE, 10)
        case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    for number in range(3):
        segment = pass_two(engine, number)
        if sum(e - s for s, e, _ in segment["surviving"]) < size // 2:
            raise CaseRetry("segment %d is not matched" % number)
    return case, engine


def make_repeat_pair(lanes, seed):
    # a 16-byte pattern with one anchor in each lane group, of two hashes, so that pass 1 sees them alternate
    rng = random.Random(seed)
    while True:
        pattern, anchors = periodic_pattern(rng, 16, lanes, 2)
        if len({value for _, value in anchors}) == 2:
            break
    data = pattern * 500
    case = Case("repeat_pair", lanes, (1, 1))
    case.full_rate = True
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE)
    case.both_passes(data, 0x75, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    hashes = [value for _, value in engine.segments[0]["anchors"]]
    if len(hashes) < 900 or any(a == b for a, b in zip(hashes, hashes[1:])):
        raise CaseRetry("the anchors do not alternate")
    return case, engine


# pass 2 rate on data that is not one block repeated

def make_repeat_mixed(lanes, seed):
    rng = random.Random(seed)
    size = 262144
    data = random_bytes(rng, size)
    for _ in range(120):
        length = rng.randint(200, 2000)
        target = rng.randrange(length, size - length)
        source = rng.randrange(0, target - length + 1)
        data[target:target + length] = data[source:source + length]
    case = Case("repeat_mixed", lanes, (300, 300))
    case.full_rate = True
    case.config(model.OP_CLEAR, 12, 0, 0, INDEX_BASE)
    case.both_passes(data, 0x5C, WORKLOAD_BASE, INDEX_BASE, 12)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 12)
    engine = case.run()
    if len(pass_two(engine)["surviving"]) < 60:
        raise CaseRetry("too few matches")
    return case, engine


def make_repeat_dense(lanes, seed):
    # eight anchor windows of different keys end to end, so that each key comes back exactly 256 bytes later and
    # the recent-key table passes every anchor on
    rng = random.Random(seed)
    keys = anchor_keys(rng)
    pattern = bytearray()
    for _ in range(8):
        pattern.extend(next(keys)[0])
    data = bytes(pattern) * 128
    if len([p for p, _ in model.segment_anchors(data[:1024], lanes) if p >= 512]) != 16:
        raise CaseRetry("the pattern holds other anchors")
    case = Case("repeat_dense", lanes, (300, 300))
    case.full_rate = True
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE)
    case.both_passes(data, 0x5E, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    if sum(e - s for s, e, _ in pass_two(engine)["surviving"]) < len(data) // 2:
        raise CaseRetry("the segment is not matched")
    return case, engine


def make_repeat_edits(lanes, seed):
    rng = random.Random(seed)
    block = random_bytes(rng, 8192)
    data = block * 32
    for copy in range(32):
        data[8192 * copy + rng.randrange(8192)] ^= rng.randint(1, 255)
    case = Case("repeat_edits", lanes, (300, 300))
    case.full_rate = True
    case.config(model.OP_CLEAR, 12, 0, 0, INDEX_BASE)
    case.both_passes(data, 0x5D, WORKLOAD_BASE, INDEX_BASE, 12)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 12)
    engine = case.run()
    if sum(e - s for s, e, _ in pass_two(engine)["surviving"]) < 3 * len(data) // 4:
        raise CaseRetry("the copies are not matched")
    return case, engine


def make_queue_arrival(lanes, seed):
    # an 8-byte pattern with one anchor position in every lane group, all of one hash, and 40 anchor windows of
    # other buckets written over it in turn, so that candidates of one allocation beat reach the line fetch in
    # consecutive cycles
    rng = random.Random(seed)
    while True:
        pattern = bytes(rng.randrange(256) for _ in range(8))
        hashes = model.segment_hashes(pattern * 8)
        if sum(1 for value in hashes[32:40] if value & 0xFF == 0) == 1:
            break
    value = next(value for value in hashes[32:40] if value & 0xFF == 0)
    keys = anchor_keys(rng)
    windows = []
    while len(windows) < 40:
        key, other = next(keys)
        if model.bucket_of(other, 10) != model.bucket_of(value, 10):
            windows.append(key)
    size = rng.randint(5000, 8000)
    data = bytearray(pattern * (size // 8 + 1))[:size]
    place = 64
    number = 0
    while place + 32 <= size:
        data[place:place + 32] = windows[number % 40]
        number += 1
        place += rng.randint(48, 240)
    case = Case("queue_arrival", lanes, (1, 1))
    case.config(model.OP_CLEAR, 10, 0, 0, INDEX_BASE)
    case.both_passes(data, 0x7A, SEGMENT_BASES[0], INDEX_BASE, 10)
    case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 10)
    engine = case.run()
    if not pass_two(engine)["surviving"]:
        raise CaseRetry("no match")
    return case, engine


def pattern_runs(rng, lanes):
    size = rng.randint(8000, 14000)
    data = random_bytes(rng, rng.randint(20, 400))
    while len(data) < size:
        period = rng.randint(1, 40)
        pattern, _ = periodic_pattern(rng, period, lanes, 1)
        length = rng.randint(60, 1300)
        data.extend((pattern * (length // period + 1))[:length])
        data.extend(random_bytes(rng, rng.randint(20, 400)))
    return data[:size]


def make_horizon_pop(lanes, seed):
    # three segments of random data with runs of short patterns that hold an anchor window. The draw of seed 13
    # was the first found to stall the third pass 2 under heavy pacing, so the seeds start there.
    rng = random.Random(seed + 12)
    case = Case("horizon_pop", lanes, (1, 100))
    for number in range(3):
        data = pattern_runs(rng, lanes)
        bucket_bits = rng.choice([10, 11])
        case.config(model.OP_CLEAR, bucket_bits, 0, 0, INDEX_BASE)
        case.both_passes(data, 0x7C + number, SEGMENT_BASES[number], INDEX_BASE, bucket_bits)
        case.config(model.OP_STATUS)
    case.region(INDEX_BASE, 11)
    engine = case.run()
    if any(not pass_two(engine, number)["surviving"] for number in range(3)):
        raise CaseRetry("a segment has no match")
    return case, engine


MAKERS = {
    "workload": make_workload,
    "latency": make_latency,
    "reset": make_reset,
    "errors": make_errors,
    "review_far": make_review_far,
    "review_tags": make_review_tags,
    "review_edit": make_review_edit,
    "review_runs": make_review_runs,
    "review_start": make_review_start,
    "review_spans": make_review_spans,
    "review_bucket": make_review_bucket,
    "review_replay": make_review_replay,
    "review_response": make_review_response,
    "review_tracks": make_review_tracks,
    "review_lookup": make_review_lookup,
    "review_trim": make_review_trim,
    "review_cover": make_review_cover,
    "review_repeat": make_review_repeat,
    "review_sets": make_review_sets,
    "review_offsets": make_review_offsets,
    "review_nested": make_review_nested,
    "track_pieces": make_track_pieces,
    "review_sketch": make_review_sketch,
    "review_high": make_review_high,
    "review_cluster": make_review_cluster,
    "review_staging": make_review_staging,
    "review_pop": make_review_pop,
    "bist": make_bist,
    "review_carry": make_review_carry,
    "tag_order": make_tag_order,
    "token_hold": make_token_hold,
    "repeat": make_repeat,
    "repeat_periods": make_repeat_periods,
    "repeat_dense": make_repeat_dense,
    "repeat_pair": make_repeat_pair,
    "repeat_mixed": make_repeat_mixed,
    "repeat_edits": make_repeat_edits,
    "queue_arrival": make_queue_arrival,
    "horizon_pop": make_horizon_pop,
}


# Mixed data keeps full rate at most seeds. Seed 44 is the first at which the testbench saw pass 2 miss it, so the
# case starts there. Edited copies of seed 3 rewound the fetch after every edit.
FIRST_SEED = {"repeat_mixed": 44, "repeat_edits": 3}


def make(name, lanes, root):
    for seed in range(FIRST_SEED.get(name, 1), 200):
        try:
            case, engine = MAKERS[name](lanes, seed)
        except CaseRetry:
            continue
        case.write(engine, root)
        return case, engine, seed
    raise RuntimeError("no seed gives case " + name)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="writes the test cases into tests/cases")
    parser.add_argument("names", nargs="*", default=list(MAKERS))
    parser.add_argument("--lanes", type=int, default=None)
    parser.add_argument("--out", default=CASES)
    options = parser.parse_args(arguments)
    lanes = options.lanes or model.lanes_from_package()
    for name in options.names:
        case, engine, seed = make(name, lanes, options.out)
        print("%-13s seed %3d, %6d beats, %6d token words: %s"
              % (name, seed, len(case.beats), len(engine.tokens), summary(engine)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
