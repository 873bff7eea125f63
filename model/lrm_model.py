import argparse
import os
import re
import sys

MASK64 = (1 << 64) - 1
MASK56 = (1 << 56) - 1
EMPTY_POSITION = 0
NEGATIVE_POSITION = 0xFFFFFFFF

OP_PASS1 = 1
OP_PASS2 = 2
OP_STATUS = 3
OP_BIST = 4
OP_CLEAR = 5

ERROR_STRAY_DATA = 0
ERROR_BEAT_IN_SEGMENT = 1
ERROR_PASS2_WITHOUT_PASS1 = 2
ERROR_RESERVED_OPCODE = 3
ERROR_DRAM = 4

MINIMUM_SPAN = 64
SPAN_CAP = 1024
BACKWARD_REACH = 128
LITERAL_CUT = 2045
LITERAL_HEAD_BYTES = 13
SKETCH_ROWS = 8
SKETCH_COUNTERS = 1024
CACHE_SETS = 1024
CACHE_WAYS = 4
WCB_LINES = 512
SLOTS = 4


def lanes_from_package(path=None):
    if path is None:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "lrm_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError("no LANES in " + path)
    return int(found.group(1))


# hash

def hash_table():
    table = []
    state = 0x6C726D5F68617368
    for _ in range(256):
        state = (state + 0x9E3779B97F4A7C15) & MASK64
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        table.append(z ^ (z >> 31))
    return table


TABLE = hash_table()


def rotl64(value, amount):
    amount %= 64
    if amount == 0:
        return value
    return ((value << amount) | (value >> (64 - amount))) & MASK64


TABLE_ROT32 = [rotl64(word, 32) for word in TABLE]


def window_hash(window):
    assert len(window) == 32
    value = 0
    for k in range(32):
        value ^= rotl64(TABLE[window[31 - k]], k)
    return value


def segment_hashes(data):
    hashes = [None] * len(data)
    if len(data) < 32:
        return hashes
    value = window_hash(data[0:32])
    hashes[31] = value
    table = TABLE
    rot32 = TABLE_ROT32
    for p in range(32, len(data)):
        value = table[data[p]] ^ (((value << 1) | (value >> 63)) & MASK64) ^ rot32[data[p - 32]]
        hashes[p] = value
    return hashes


def segment_anchors(data, lanes):
    hashes = segment_hashes(data)
    anchors = []
    taken_group = -1
    for p in range(31, len(data)):
        value = hashes[p]
        if value & 0xFF:
            continue
        group = p // lanes
        if group == taken_group:
            continue
        taken_group = group
        anchors.append((p, value))
    return anchors


# recent anchor keys of pass 2

RECENT_ENTRIES = 8
RECENT_SPAN = 256


def recent_key(value):
    return (value >> 8) & 0xFFFFFFFF


def recent_filter(anchors):
    """Anchors that pass 2 looks up, in order: an anchor is dropped when an armed entry holds its key and lies less
    than RECENT_SPAN bytes before it. A passed anchor rewrites and arms the entry of its key, or else takes the next
    entry in turn, unarmed."""
    entries = [None] * RECENT_ENTRIES
    turn = 0
    passed = []
    for p, value in anchors:
        key = recent_key(value)
        if any(e is not None and e[2] and e[0] == key and p - e[1] < RECENT_SPAN for e in entries):
            continue
        passed.append((p, value))
        for i, e in enumerate(entries):
            if e is not None and e[0] == key:
                entries[i] = (key, p, True)
                break
        else:
            entries[turn] = (key, p, False)
            turn = (turn + 1) % RECENT_ENTRIES
    return passed


# sketch

def sketch_indices(value):
    h = value >> 8
    indices = []
    for row in range(SKETCH_ROWS):
        shift = 7 * row
        r = ((h >> shift) | (h << (56 - shift))) & MASK56 if shift else h
        index = (r & 0x3FF) ^ ((r >> 10) & 0x3FF) ^ ((r >> 20) & 0x3FF) ^ ((r >> 30) & 0x3FF)
        index ^= ((r >> 40) & 0x3FF) ^ ((r >> 50) & 0x3F)
        indices.append(index)
    return indices


# index entries

def bucket_of(value, bucket_bits):
    return (value >> 8) & ((1 << bucket_bits) - 1)


def check_of(value):
    return value >> 40


def make_entry(check, field, position):
    return (check << 40) | (field << 32) | position


def split_entry(entry):
    return entry >> 40, (entry >> 32) & 0xFF, entry & 0xFFFFFFFF


def line_entries(line):
    return [int.from_bytes(line[8 * s:8 * s + 8], "little") for s in range(SLOTS)]


def entries_line(entries):
    return b"".join(entry.to_bytes(8, "little") for entry in entries)


def current_slots(entries, tag):
    slots = []
    for entry in entries:
        check, field, position = split_entry(entry)
        if position != EMPTY_POSITION and field == tag:
            slots.append((check, position))
        else:
            slots.append(None)
    return slots


def merge_into_slots(slots, check, position):
    if any(slot is not None and slot[0] == check for slot in slots):
        return False
    for s in range(SLOTS):
        if slots[s] is None:
            slots[s] = (check, position)
            return True
    return False


def slots_line(slots, tag):
    # slots without an entry of the current tag are written as zero
    entries = []
    for slot in slots:
        entries.append(0 if slot is None else make_entry(slot[0], tag, slot[1]))
    return entries_line(entries)


class Dram:
    def __init__(self, image=None, error_lines=()):
        self.lines = dict(image or {})
        self.error_lines = set(error_lines)
        self.reads = []
        self.writes = []

    def read(self, line, source):
        self.reads.append((source, line))
        if line in self.error_lines:
            return bytes(32), True
        return self.lines.get(line, bytes(32)), False

    def write(self, line, data, source):
        assert len(data) == 32
        self.writes.append((source, line))
        self.lines[line] = bytes(data)

    def byte(self, address):
        line = self.lines.get(address >> 5)
        if line is None:
            return 0
        return line[address & 31]


def sequential_index(anchors, bucket_bits, tag, image, index_line):
    lines = {}
    for p, value in anchors:
        bucket = bucket_of(value, bucket_bits)
        if bucket not in lines:
            old = image.get(index_line + bucket, bytes(32))
            lines[bucket] = current_slots(line_entries(old), tag)
        merge_into_slots(lines[bucket], check_of(value), p)
    return {index_line + bucket: slots_line(slots, tag) for bucket, slots in lines.items()}


# bucket cache

class BucketCache:
    def __init__(self, tag):
        self.tag = tag
        self.sets = [[0] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.missed = []

    @property
    def reads(self):
        return len(self.missed)

    def look_up(self, bucket, check, count, read_bucket):
        ways = self.sets[bucket % CACHE_SETS]
        for entry in ways:
            if entry and split_entry(entry)[0] == check:
                return split_entry(entry)[2]

        # an errored read is counted once, and its data is taken as zero
        line = read_bucket(bucket)
        self.missed.append((bucket, check))
        source = NEGATIVE_POSITION
        for entry in line_entries(line):
            entry_check, field, position = split_entry(entry)
            if position != EMPTY_POSITION and field == self.tag and entry_check == check:
                source = min(source, position)

        victim = None
        for way in range(CACHE_WAYS):
            if ways[way] == 0:
                victim = way
                break
        if victim is None:
            victim = min(range(CACHE_WAYS), key=lambda way: (split_entry(ways[way])[1], split_entry(ways[way])[2], way))
        ways[victim] = make_entry(check, count, source)
        return source


# verifier

class Candidate:
    def __init__(self, position, source):
        self.position = position
        self.source = source
        self.offset = position - source
        self.fate = None
        self.pieces = []
        self.chain = None
        self.done_beat = None
        self.track = None


class Verifier:
    def __init__(self, data, dram, segment_base, dram_error):
        self.data = data
        self.size = len(data)
        self.dram = dram
        self.segment_base = segment_base
        self.dram_error = dram_error
        self.fetched = set()

    def equal(self, x, offset):
        if x >= self.size or x - offset < 0:
            return False
        address = self.segment_base + x - offset
        line = address >> 5
        if line not in self.fetched:
            self.fetched.add(line)
            _, failed = self.dram.read(line, "line")
            if failed:
                self.dram_error()
        if line in self.dram.error_lines:
            return False
        return self.data[x] == self.dram.byte(address)

    def span_chain(self, position, offset):
        if not all(self.equal(x, offset) for x in range(position - 31, position + 1)):
            return None
        reach = max(position - 31 - BACKWARD_REACH, offset)
        start = position - 31
        while start - 1 >= reach and self.equal(start - 1, offset):
            start -= 1
        pieces = []
        x = position + 1
        while True:
            cap = start + SPAN_CAP
            while x < cap and self.equal(x, offset):
                x += 1
            pieces.append((start, x))
            if x == cap and self.equal(x, offset):
                start = x
                x = x + 1
                continue
            return pieces

    def run(self, candidates):
        tracks = [{"offset": None, "busy_until": -1} for _ in range(4)]
        chains = []
        running = []
        kept = []
        for candidate in candidates:
            p = candidate.position
            beat = max(p - 31 - BACKWARD_REACH, 0) >> 4
            chosen = None
            for number, track in enumerate(tracks):
                if track["busy_until"] >= beat and track["offset"] == candidate.offset:
                    chosen = number
                    break
            # a chain whose window beat lies before the allocation beat and which still runs at its first byte
            # takes a free track from no candidate
            if chosen is None and any(anchor >> 4 < beat and end >= 16 * beat for anchor, end in running):
                candidate.fate = "running"
                continue
            if chosen is None:
                for number, track in enumerate(tracks):
                    if track["busy_until"] < beat:
                        chosen = number
                        track["offset"] = candidate.offset
                        break
            if chosen is None:
                candidate.fate = "no track"
                continue
            candidate.track = chosen
            window_beat = p >> 4
            # any earlier span counts, even one that ends under 64 bytes, because its final
            # length is not known in the window beat
            covered = any(s <= p - 31 and e > p for s, e in chains)
            if covered:
                candidate.fate = "covered"
                candidate.done_beat = window_beat
            else:
                pieces = self.span_chain(p, candidate.offset)
                if pieces is None:
                    candidate.fate = "window"
                    candidate.done_beat = window_beat
                else:
                    candidate.pieces = pieces
                    candidate.chain = (pieces[0][0], pieces[-1][1])
                    candidate.done_beat = pieces[-1][1] >> 4
                    chains.append(candidate.chain)
                    running.append((p, candidate.chain[1]))
                    candidate.fate = "span"
                    for number, (s, e) in enumerate(pieces):
                        if e - s >= MINIMUM_SPAN:
                            kept.append((s, p, number, e, candidate.offset))
            tracks[chosen]["busy_until"] = max(tracks[chosen]["busy_until"], candidate.done_beat)
        kept.sort()
        return [(s, e, offset) for s, _, _, e, offset in kept]


# span resolver

def resolve_spans(spans, stats=None):
    surviving = []
    for start, end, offset in spans:
        alive = True
        while surviving:
            previous = surviving[-1]
            if start >= previous[1]:
                break
            if end - start > previous[1] - previous[0]:
                previous[1] = start
                if previous[1] - previous[0] < MINIMUM_SPAN:
                    surviving.pop()
                    if stats is not None and surviving and start < surviving[-1][1]:
                        stats["repeat"] = stats.get("repeat", 0) + 1
                    continue
                break
            start = previous[1]
            if end - start < MINIMUM_SPAN:
                alive = False
            break
        if alive:
            surviving.append([start, end, offset])
    return [tuple(span) for span in surviving]


def literal_words(chunk):
    assert 1 <= len(chunk) <= LITERAL_CUT
    head = bytes([0, 0, 0]) + chunk[:LITERAL_HEAD_BYTES]
    head = head + bytes(16 - len(head))
    word = int.from_bytes(head, "little") | 0b01 | (len(chunk) << 2)
    words = [word]
    rest = chunk[LITERAL_HEAD_BYTES:]
    for i in range(0, len(rest), 16):
        piece = rest[i:i + 16]
        words.append(int.from_bytes(piece + bytes(16 - len(piece)), "little"))
    return words


def match_word(length, offset):
    assert MINIMUM_SPAN <= length <= SPAN_CAP
    return 0b10 | (length << 8) | (offset << 32)


def emit_records(data, spans):
    words = []
    counts = {"match": 0, "literal": 0}
    x = 0

    def literal(upto):
        nonlocal x
        while x < upto:
            length = min(LITERAL_CUT, upto - x)
            words.extend(literal_words(data[x:x + length]))
            counts["literal"] += 1
            x += length

    for start, end, offset in spans:
        literal(start)
        words.append(match_word(end - start, offset))
        counts["match"] += 1
        x = end
    literal(len(data))
    return words, counts


# engine

class Config:
    def __init__(self, word):
        self.opcode = word & 0xF
        self.bucket_bits = ((word >> 4) & 0x7) + 10
        self.tag = (word >> 8) & 0xFF
        self.segment_base = ((word >> 16) & ((1 << 40) - 1)) & ~31
        self.index_base = ((word >> 56) & ((1 << 40) - 1)) & ~31


def config_word(opcode, bucket_bits=10, tag=0, segment_base=0, index_base=0):
    assert 10 <= bucket_bits <= 17
    return (opcode | ((bucket_bits - 10) << 4) | (tag << 8) | (segment_base << 16) | (index_base << 56))


class Engine:
    def __init__(self, lanes, image=None, error_lines=()):
        self.lanes = lanes
        self.dram = Dram(image, error_lines)
        self.tokens = []
        self.bist_done = 0
        self.bist_pass = 0
        self.bist_flags = 0
        self.functional_reset()
        self.segments = []
        self.bucket_reads = 0

    def functional_reset(self):
        self.sketch = [[0] * SKETCH_COUNTERS for _ in range(SKETCH_ROWS)]
        self.errors = 0
        self.pass1_valid = False
        self.pass1_tags = set()
        self.last_tag = 0
        self.counters = [0, 0, 0, 0]
        self.match_bytes = 0
        self.config = None
        self.segment = None

    def error(self, bit):
        self.errors |= 1 << bit

    def feed(self, beats):
        for tuser, tlast, tkeep, tdata in beats:
            if tuser:
                if self.segment is not None:
                    self.error(ERROR_BEAT_IN_SEGMENT)
                    continue
                self.configure(Config(tdata))
                continue
            if self.segment is None:
                self.error(ERROR_STRAY_DATA)
                continue
            count = bin(tkeep).count("1")
            assert tkeep == (1 << count) - 1, "tkeep must be contiguous from bit 0"
            self.segment.extend(tdata.to_bytes(16, "little")[:count])
            if tlast:
                data = bytes(self.segment)
                self.segment = None
                if self.config.opcode == OP_PASS1:
                    self.pass_one(data, self.config)
                else:
                    self.pass_two(data, self.config)

    def configure(self, config):
        opcode = config.opcode
        if opcode in (OP_PASS1, OP_PASS2):
            self.config = config
            self.last_tag = config.tag
            self.segment = bytearray()
            if opcode == OP_PASS2:
                self.pass2_matched = config.tag in self.pass1_tags
                if not self.pass2_matched:
                    self.error(ERROR_PASS2_WITHOUT_PASS1)
                self.pass1_valid = False
                self.pass1_tags = set()
                self.counters = [0, 0, 0, 0]
                self.match_bytes = 0
        elif opcode == OP_STATUS:
            self.tokens.extend(self.status_words())
        elif opcode == OP_BIST:
            self.bist_done = 1
            self.bist_pass = 1
            self.bist_flags = 0
            self.functional_reset()
        elif opcode == OP_CLEAR:
            first = config.index_base >> 5
            for bucket in range(1 << config.bucket_bits):
                self.dram.write(first + bucket, bytes(32), "clear")
        else:
            self.error(ERROR_RESERVED_OPCODE)

    def status_words(self):
        word0 = 0b11 | (int(self.pass1_valid) << 2) | (self.bist_done << 3) | (self.bist_pass << 4)
        word0 |= self.last_tag << 8
        word0 |= self.errors << 16
        word0 |= self.match_bytes << 32
        word0 |= self.bist_flags << 64
        word1 = 0
        for i, counter in enumerate(self.counters):
            word1 |= (counter & 0xFFFFFFFF) << (32 * i)
        return [word0, word1]

    # pass 1

    def pass_one(self, data, config):
        anchors = segment_anchors(data, self.lanes)
        for _, value in anchors:
            for row, index in enumerate(sketch_indices(value)):
                self.sketch[row][index] = min(255, self.sketch[row][index] + 1)
        index_line = config.index_base >> 5
        buffer = {}
        writeouts = {}

        def write_out(bucket, entries):
            line = index_line + bucket
            old, failed = self.dram.read(line, "merge")
            if failed:
                self.error(ERROR_DRAM)
            slots = current_slots(line_entries(old), config.tag)
            for check, position in entries:
                merge_into_slots(slots, check, position)
            self.dram.write(line, slots_line(slots, config.tag), "merge")
            writeouts[bucket] = writeouts.get(bucket, 0) + 1

        for p, value in anchors:
            bucket = bucket_of(value, config.bucket_bits)
            check = check_of(value)
            slot = bucket % WCB_LINES
            held = buffer.get(slot)
            if held is not None and held[0] == bucket and any(c == check for c, _ in held[1]):
                continue
            if held is not None and (held[0] != bucket or len(held[1]) == SLOTS):
                write_out(*held)
                held = None
            if held is None:
                held = (bucket, [])
                buffer[slot] = held
            held[1].append((check, p))
        for slot in sorted(buffer):
            write_out(*buffer[slot])
        self.pass1_valid = True
        self.pass1_tags.add(config.tag)
        self.segments.append({"pass": 1, "data": data, "config": config, "anchors": anchors,
                              "writeouts": writeouts})

    # pass 2

    def pass_two(self, data, config):
        anchors = segment_anchors(data, self.lanes)
        index_line = config.index_base >> 5
        cache = BucketCache(config.tag)

        def read_bucket(bucket):
            line, failed = self.dram.read(index_line + bucket, "bucket")
            if failed:
                self.error(ERROR_DRAM)
            return line

        looked_up = recent_filter(anchors)
        results = []
        for p, value in looked_up:
            if self.pass2_matched:
                count = min(self.sketch[row][index] for row, index in enumerate(sketch_indices(value)))
            else:
                count = 0
            if count <= 1:
                results.append((p, None, count))
                continue
            bucket = bucket_of(value, config.bucket_bits)
            source = cache.look_up(bucket, check_of(value), count, read_bucket)
            results.append((p, source, count))
        candidates = [Candidate(p, source) for p, source, _ in results if source is not None and source < p]
        verifier = Verifier(data, self.dram, config.segment_base, lambda: self.error(ERROR_DRAM))
        spans = verifier.run(candidates)
        stats = {}
        surviving = resolve_spans(spans, stats)
        words, counts = emit_records(data, surviving)
        self.tokens.extend(words)
        self.counters = [len(looked_up), len(candidates), counts["match"], counts["literal"]]
        self.match_bytes = sum(end - start for start, end, _ in surviving)
        self.bucket_reads += cache.reads
        self.sketch = [[0] * SKETCH_COUNTERS for _ in range(SKETCH_ROWS)]
        self.segments.append({"pass": 2, "data": data, "config": config, "anchors": anchors,
                              "results": results, "candidates": candidates, "spans": spans,
                              "surviving": surviving, "resolver": stats, "words": len(words),
                              "bucket_reads": cache.reads, "missed": cache.missed})


# files

def beat_fields(word):
    tdata = word & ((1 << 128) - 1)
    tkeep = (word >> 128) & 0xFFFF
    tlast = (word >> 144) & 1
    tuser = (word >> 148) & 1
    return tuser, tlast, tkeep, tdata


def beat_word(tuser, tlast, tkeep, tdata):
    return (tuser << 148) | (tlast << 144) | (tkeep << 128) | tdata


def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def read_hex_lines(path):
    lines = {}
    address = 0
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                address = int(text[1:], 16)
                continue
            lines[address] = int(text, 16).to_bytes(32, "little")
            address += 1
    return lines


def run_files(in_path, dram_path, lanes, error_lines=()):
    beats = [beat_fields(word) for word in read_hex_words(in_path)]
    image = read_hex_lines(dram_path) if dram_path else {}
    engine = Engine(lanes, image, error_lines)
    engine.feed(beats)
    return engine


def main(arguments=None):
    parser = argparse.ArgumentParser(description="reference model of the long-range match preprocessor")
    parser.add_argument("case", help="case folder holding in.hex and dram.hex")
    parser.add_argument("--lanes", type=int, default=None)
    parser.add_argument("--fail-line", type=lambda text: int(text, 0), action="append", default=None,
                        help="32-byte line index whose reads return an error response (default: fail.hex)")
    options = parser.parse_args(arguments)
    lanes = options.lanes or lanes_from_package()
    dram_path = os.path.join(options.case, "dram.hex")
    fail_path = os.path.join(options.case, "fail.hex")
    failing = options.fail_line
    if failing is None:
        failing = read_hex_words(fail_path) if os.path.exists(fail_path) else []
    engine = run_files(os.path.join(options.case, "in.hex"),
                       dram_path if os.path.exists(dram_path) else None, lanes, failing)
    for word in engine.tokens:
        print("%032x" % word)
    print("%d bucket reads in pass 2" % engine.bucket_reads, file=sys.stderr)
    status = 0
    expected_path = os.path.join(options.case, "tok.hex")
    if os.path.exists(expected_path):
        expected = read_hex_words(expected_path)
        if expected != engine.tokens:
            print("differs from tok.hex", file=sys.stderr)
            status = 1
    meta_path = os.path.join(options.case, "meta.hex")
    if os.path.exists(meta_path):
        meta = read_hex_words(meta_path)
        if len(meta) < 8 or meta[7] != engine.bucket_reads:
            print("differs from meta.hex word 7 (bucket reads)", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
