import contextlib
import io
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_records
import lrm_model as model
import make_cases

CASES = os.environ.get("LRM_CASES", make_cases.CASES)


def random_data(seed, size):
    rng = random.Random(seed)
    return bytes(rng.randrange(256) for _ in range(size))


def with_repeats(seed, size):
    rng = random.Random(seed)
    return bytes(make_cases.repeats(rng, size, 100, 600))


class HashTest(unittest.TestCase):
    def test_table_generator(self):
        self.assertEqual(model.TABLE[0], 0xDB758995CF58E867)
        self.assertEqual(len(set(model.TABLE)), 256)

    def test_rolling_hash_equals_window(self):
        data = random_data(1, 3000)
        hashes = model.segment_hashes(data)
        self.assertTrue(all(hashes[p] is None for p in range(31)))
        for p in range(31, len(data)):
            self.assertEqual(hashes[p], model.window_hash(data[p - 31:p + 1]))

    def test_lowest_anchor_of_group(self):
        rng = random.Random(2)
        keys = make_cases.anchor_keys(rng)
        data = bytearray(random_data(3, 256))
        data[97:129] = next(keys)[0]
        while True:
            data[129:137] = bytes(rng.randrange(256) for _ in range(8))
            if model.window_hash(bytes(data[105:137])) & 0xFF == 0:
                break
        positions = [p for p, value in model.segment_anchors(bytes(data), 16)]
        self.assertIn(128, positions)
        self.assertNotIn(136, positions)
        positions = [p for p, value in model.segment_anchors(bytes(data), 8)]
        self.assertIn(128, positions)
        self.assertIn(136, positions)


class RecentTest(unittest.TestCase):
    def test_repeats_within_span_are_dropped(self):
        # keys in bits 39 to 8: A, A, A 255 bytes after the second, A 256 bytes after it, then nine and eight keys in turn
        def value(key):
            return key << 8

        anchors = [(40, value(1)), (48, value(1)), (303, value(1)), (304, value(1)), (312, value(1))]
        kept = [p for p, _ in model.recent_filter(anchors)]
        self.assertEqual(kept, [40, 48, 304])

        rotation = [(64 + 8 * i, value(2 + i % 9)) for i in range(30)]
        self.assertEqual(len(model.recent_filter(rotation)), 30)

        rotation = [(64 + 8 * i, value(2 + i % 8)) for i in range(30)]
        self.assertEqual([p for p, _ in model.recent_filter(rotation)], [64 + 8 * i for i in range(16)])

    def test_upper_hash_bits_are_not_the_key(self):
        anchors = [(40, 1 << 8), (48, 1 << 8), (56, (1 << 8) | (1 << 40))]
        self.assertEqual(len(model.recent_filter(anchors)), 2)


class SketchTest(unittest.TestCase):
    def test_saturation(self):
        engine = model.Engine(16)
        config = model.Config(model.config_word(model.OP_PASS1, 10, 1, 0, 0x100000))
        engine.pass_one(bytes([126]) * 16 * 300, config)
        value = model.window_hash(bytes([126]) * 32)
        counts = [engine.sketch[row][index] for row, index in enumerate(model.sketch_indices(value))]
        self.assertEqual(counts, [255] * 8)


class IndexTest(unittest.TestCase):
    def test_buffer_walk_equals_bucket_rule(self):
        rng = random.Random(4)
        image = {}
        index_line = 0x100000 >> 5
        for bucket in range(0, 1024, 3):
            entries = []
            for _ in range(4):
                tag = rng.choice([1, 2, 3])
                entries.append(model.make_entry(rng.randrange(1 << 24), tag, rng.choice([0, rng.randrange(1, 1 << 20)])))
            image[index_line + bucket] = model.entries_line(entries)
        data = bytearray(random_data(5, 200000))
        data[150000:190000] = data[10000:50000]
        engine = model.Engine(16, image)
        config = model.Config(model.config_word(model.OP_PASS1, 10, 2, 0, 0x100000))
        engine.pass_one(bytes(data), config)
        anchors = engine.segments[0]["anchors"]
        expected = dict(image)
        expected.update(model.sequential_index(anchors, 10, 2, image, index_line))
        walked = {line: engine.dram.lines.get(line, bytes(32)) for line in expected}
        self.assertEqual(walked, expected)
        self.assertGreater(max(engine.segments[0]["writeouts"].values()), 2)


class ResolverTest(unittest.TestCase):
    def test_trim_repeats(self):
        spans = [(1000, 1400, 7), (1300, 1496, 8), (1340, 2000, 9)]
        stats = {}
        self.assertEqual(model.resolve_spans(spans, stats), [(1000, 1340, 7), (1340, 2000, 9)])
        self.assertEqual(stats.get("repeat"), 1)

    def test_longer_span_wins(self):
        self.assertEqual(model.resolve_spans([(0, 100, 1), (50, 150, 2)]), [(0, 100, 1)])
        self.assertEqual(model.resolve_spans([(0, 100, 1), (50, 200, 2)]), [(50, 200, 2)])
        self.assertEqual(model.resolve_spans([(0, 200, 1), (150, 400, 2)]), [(0, 150, 1), (150, 400, 2)])
        self.assertEqual(model.resolve_spans([(0, 200, 1), (150, 300, 2)]), [(0, 200, 1), (200, 300, 2)])
        self.assertEqual(model.resolve_spans([(0, 200, 1), (150, 250, 2)]), [(0, 200, 1)])

    def test_literal_cut(self):
        data = random_data(6, 5000)
        words, counts = model.emit_records(data, [])
        self.assertEqual(counts["literal"], 3)
        self.assertEqual(len(words), 128 + 128 + 1 + (910 - 13 + 15) // 16)
        self.assertEqual(check_records.check_stream(words, [data]), [])


class RecordTest(unittest.TestCase):
    def setUp(self):
        self.data = with_repeats(7, 8000)
        case = make_cases.Case("scratch", 16)
        case.both_passes(self.data, 3, 0x80000, 0x100000, 10)
        self.engine = case.run()
        self.spans = self.engine.segments[1]["surviving"]

    def test_records_expand_to_the_segment(self):
        self.assertGreater(len(self.spans), 3)
        check_records.check_stream(self.engine.tokens, [self.data])

    def test_bad_match_offset_fails(self):
        words = list(self.engine.tokens)
        number = next(index for kind, index, _ in check_records.split_records(words) if kind == "match")
        words[number] += 1 << 32
        with self.assertRaises(check_records.RecordError):
            check_records.check_stream(words, [self.data])

    def test_bad_literal_byte_fails(self):
        words = list(self.engine.tokens)
        words[0] ^= 1 << 40
        with self.assertRaises(check_records.RecordError):
            check_records.check_stream(words, [self.data])

    def test_overlapping_records_fail(self):
        words = list(self.engine.tokens)
        number = next(index for kind, index, _ in check_records.split_records(words) if kind == "match")
        words[number] += 1 << 8
        with self.assertRaises(check_records.RecordError):
            check_records.check_stream(words, [self.data])


class StatusTest(unittest.TestCase):
    def test_match_bytes_of_the_last_pass_two(self):
        data = with_repeats(7, 8000)
        other = random_data(10, 1000)
        case = make_cases.Case("scratch", 16)
        case.both_passes(data, 3, 0x80000, 0x100000, 10)
        case.config(model.OP_STATUS)
        case.segment(model.OP_PASS1, other, 4, 0x90000, 0x100000, 10)
        case.config(model.OP_STATUS)
        case.segment(model.OP_PASS2, other, 4, 0x90000, 0x100000, 10)
        case.config(model.OP_STATUS)
        engine = case.run()
        covered = sum(end - start for start, end, _ in engine.segments[1]["surviving"])
        self.assertGreater(covered, 0)
        statuses = check_records.check_stream(engine.tokens, [data, other])
        self.assertEqual([first >> 32 & 0xFFFFFFFF for first, _ in statuses], [covered, covered, 0])


def case_problems(folder, lanes):
    problems = []
    meta = model.read_hex_words(os.path.join(folder, "meta.hex"))
    if len(meta) != 9:
        return ["meta.hex holds %d words" % len(meta)]
    if meta[3] != lanes:
        problems.append("case written for %d lanes" % meta[3])
    failing = []
    if os.path.exists(os.path.join(folder, "fail.hex")):
        failing = model.read_hex_words(os.path.join(folder, "fail.hex"))
    engine = model.run_files(os.path.join(folder, "in.hex"), os.path.join(folder, "dram.hex"), lanes, failing)
    expected = model.read_hex_words(os.path.join(folder, "tok.hex"))
    if len(expected) != meta[1]:
        problems.append("meta word 1 is %d, tok.hex holds %d words" % (meta[1], len(expected)))
    if engine.tokens != expected:
        problems.append("tok.hex differs from the model")
    index = model.read_hex_lines(os.path.join(folder, "index.hex"))
    if len(index) != meta[2]:
        problems.append("meta word 2 is %d, index.hex holds %d lines" % (meta[2], len(index)))
    for line, content in index.items():
        if engine.dram.lines.get(line, bytes(32)) != content:
            problems.append("index line %x differs from the model" % line)
    if meta[7] != engine.bucket_reads:
        problems.append("meta word 7 is %d, the model reads %d bucket lines" % (meta[7], engine.bucket_reads))
    segments = [s["data"] for s in engine.segments if s["pass"] == 2]
    try:
        check_records.check_stream(expected, segments)
    except check_records.RecordError as problem:
        problems.append(str(problem))
    return problems


class BucketReadTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(8)
        self.bucket, keys = make_cases.bucket_keys(rng, 10, 5)
        while True:
            self.single, self.single_value = next(make_cases.anchor_keys(rng))
            if model.bucket_of(self.single_value, 10) != self.bucket:
                break
        data = bytearray(random_data(9, 4096))
        self.ends = [320, 384, 448, 512, 576, 2368, 2432, 2496, 2560, 2624]
        for end, (key, _) in zip(self.ends, keys + keys):
            make_cases.put_key(data, end, key)
        for end in (1024, 1536, 3072):
            make_cases.put_key(data, end, self.single)
        self.case = make_cases.Case("scratch", 8)
        self.case.both_passes(data, 4, 0x80000, 0x100000, 10)

    def test_hand_count(self):
        engine = self.case.run()
        segment = engine.segments[1]
        self.assertEqual(make_cases.bucket_anchors(segment, self.bucket, 10), self.ends)

        # all counts are 2, so the lowest position is evicted. the fifth check evicts the first, the first
        # evicts the second, the second evicts the first again, and the rest hit, the fifth on its negative entry
        self.assertEqual(make_cases.bucket_reads(segment, self.bucket), 7)
        self.assertEqual(make_cases.bucket_reads(segment, model.bucket_of(self.single_value, 10)), 1)
        self.assertEqual(engine.bucket_reads, 8)
        self.assertEqual(len(segment["missed"]), sum(1 for source, _ in engine.dram.reads if source == "bucket"))

    def test_errored_read_counts_once(self):
        failing = (0x100000 >> 5) + model.bucket_of(self.single_value, 10)
        engine = self.case.run([failing])
        self.assertEqual(engine.bucket_reads, 8)
        self.assertTrue(engine.errors >> model.ERROR_DRAM & 1)

    def test_wrong_count_rejected(self):
        lanes = model.lanes_from_package()
        with tempfile.TemporaryDirectory() as root:
            make_cases.make("review_response", lanes, root)
            folder = os.path.join(root, "review_response")
            self.assertEqual(case_problems(folder, lanes), [])
            path = os.path.join(folder, "meta.hex")
            meta = model.read_hex_words(path)
            meta[7] += 1
            with open(path, "w") as handle:
                handle.write("".join("%08x\n" % word for word in meta))
            problems = case_problems(folder, lanes)
            self.assertEqual(len(problems), 1)
            self.assertIn("meta word 7", problems[0])
            with contextlib.redirect_stdout(io.StringIO()), contextlib.redirect_stderr(io.StringIO()):
                self.assertEqual(model.main([folder, "--lanes", str(lanes)]), 1)


class CaseTest(unittest.TestCase):
    def test_cases_match_the_model(self):
        lanes = model.lanes_from_package()
        # views holds the frozen pin table of the views check, which the model does not write
        names = sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)) and name != "views")
        self.assertEqual(set(names), set(make_cases.MAKERS))
        for name in names:
            with self.subTest(case=name):
                self.assertEqual(case_problems(os.path.join(CASES, name), lanes), [])


if __name__ == "__main__":
    unittest.main()
