import sys

LITERAL_CUT = 2045
LITERAL_HEAD_BYTES = 13
MINIMUM_SPAN = 64
SPAN_CAP = 1024


class RecordError(Exception):
    pass


def word_bytes(word):
    return word.to_bytes(16, "little")


def split_records(words):
    records = []
    i = 0
    while i < len(words):
        word = words[i]
        kind = word & 0b11
        if kind == 0b01:
            length = (word >> 2) & 0x7FF
            if length < 1 or length > LITERAL_CUT:
                raise RecordError("word %d: literal length %d" % (i, length))
            if (word >> 13) & 0x7FF:
                raise RecordError("word %d: literal header bits 23:13 not zero" % i)
            extra = 0 if length <= LITERAL_HEAD_BYTES else (length - LITERAL_HEAD_BYTES + 15) // 16
            if i + 1 + extra > len(words):
                raise RecordError("word %d: literal of %d bytes runs past the last word" % (i, length))
            raw = word_bytes(word)[3:] + b"".join(word_bytes(w) for w in words[i + 1:i + 1 + extra])
            if any(raw[length:]):
                raise RecordError("word %d: literal padding not zero" % i)
            records.append(("literal", i, raw[:length]))
            i += 1 + extra
        elif kind == 0b10:
            length = (word >> 8) & 0xFFFFFF
            offset = (word >> 32) & 0xFFFFFFFF
            if (word >> 2) & 0x3F or word >> 64:
                raise RecordError("word %d: match reserved bits not zero" % i)
            if length < MINIMUM_SPAN or length > SPAN_CAP:
                raise RecordError("word %d: match length %d" % (i, length))
            records.append(("match", i, (length, offset)))
            i += 1
        elif kind == 0b11:
            if (word >> 5) & 0x7 or (word >> 22) & ((1 << 10) - 1) or word >> 106:
                raise RecordError("word %d: status reserved bits not zero" % i)
            if i + 1 >= len(words):
                raise RecordError("word %d: status record without its second word" % i)
            records.append(("status", i, (word, words[i + 1])))
            i += 2
        else:
            raise RecordError("word %d: record type 00" % i)
    return records


def check_stream(words, segments):
    records = split_records(words)
    statuses = []
    pending = list(segments)
    output = None
    previous = None
    for kind, index, payload in records:
        if kind == "status":
            if output is not None:
                raise RecordError("word %d: status record inside a segment" % index)
            statuses.append(payload)
            previous = None
            continue
        if output is None:
            while pending and len(pending[0]) == 0:
                pending.pop(0)
            if not pending:
                raise RecordError("word %d: record after the last segment" % index)
            output = bytearray()
            data = pending.pop(0)
        if previous == "literal short" and kind == "literal":
            raise RecordError("word %d: literal run cut short of %d bytes" % (index, LITERAL_CUT))
        if kind == "literal":
            output.extend(payload)
            previous = "literal short" if len(payload) < LITERAL_CUT else "literal"
        else:
            length, offset = payload
            if offset < 1 or offset > len(output):
                raise RecordError("word %d: match offset %d at position %d" % (index, offset, len(output)))
            for _ in range(length):
                output.append(output[-offset])
            previous = "match"
        if len(output) > len(data):
            raise RecordError("word %d: records cover %d bytes of a %d-byte segment" % (index, len(output), len(data)))
        if output != data[:len(output)]:
            first = next(x for x in range(len(output)) if output[x] != data[x])
            raise RecordError("word %d: expanded byte %d differs from the segment" % (index, first))
        if len(output) == len(data):
            output = None
            previous = None
    if output is not None:
        raise RecordError("token stream ends inside a segment")
    if any(len(data) for data in pending):
        raise RecordError("%d segments have no records" % len(pending))
    return statuses


def read_words(path):
    with open(path) as handle:
        return [int(line.strip(), 16) for line in handle if line.strip()]


def pass_two_segments(beats):
    segments = []
    current = None
    for word in beats:
        tuser = (word >> 148) & 1
        tlast = (word >> 144) & 1
        tkeep = (word >> 128) & 0xFFFF
        tdata = word & ((1 << 128) - 1)
        if tuser:
            if current is None and tdata & 0xF in (1, 2):
                current = (tdata & 0xF, bytearray())
            continue
        if current is None:
            continue
        current[1].extend(tdata.to_bytes(16, "little")[:bin(tkeep).count("1")])
        if tlast:
            if current[0] == 2:
                segments.append(bytes(current[1]))
            current = None
    return segments


def main(arguments):
    if len(arguments) != 1:
        print("usage: check_records.py CASE_FOLDER", file=sys.stderr)
        return 2
    folder = arguments[0]
    segments = pass_two_segments(read_words(folder + "/in.hex"))
    try:
        statuses = check_stream(read_words(folder + "/tok.hex"), segments)
    except RecordError as problem:
        print("FAIL", problem)
        return 1
    print("PASS %d segments, %d status records" % (len(segments), len(statuses)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
