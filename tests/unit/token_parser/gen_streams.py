#!/usr/bin/env python3
"""Random LZ4 block streams for the token parser bench, with expected results.

Each case is a packet of blocks built by a small encoder of random sequences,
optionally damaged, split into beats, and parsed by a reference parser that
gives the commands, literal bytes, error code and counters the parser must
produce. The output is a plain text file read by tb_token_parser.sv.
"""

import argparse
import random

# pop and beat modes understood by the bench
POP_ALL, POP_RANDOM, POP_SLOW = 0, 1, 2
BEATS_FULL, BEATS_RANDOM = 0, 1
KIND_DECODE, KIND_DRAIN = 0, 1

MAX_OFFSET = 65535


class Stream:
    """Packet bytes and the decoded-byte count the encoder has reached."""

    def __init__(self):
        self.data = bytearray()
        self.decoded = 0


def geometric(rng, mean):
    if mean <= 0:
        return 0
    p = 1.0 / (mean + 1.0)
    n = 0
    while rng.random() > p:
        n += 1
    return n


def length_bytes(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return out


def encode_sequence(literals, match, offset):
    lit = len(literals)
    token = (min(lit, 15) << 4) | min(match - 4, 15)
    out = bytearray([token])
    if lit >= 15:
        out += length_bytes(lit - 15)
    out += literals
    out += bytes([offset & 255, offset >> 8])
    if match - 4 >= 15:
        out += length_bytes(match - 4 - 15)
    return out


def encode_last(literals):
    lit = len(literals)
    out = bytearray([min(lit, 15) << 4])
    if lit >= 15:
        out += length_bytes(lit - 15)
    out += literals
    return out


def size_word(size, stored):
    value = size | (0x80000000 if stored else 0)
    return value.to_bytes(4, "little")


def random_bytes(rng, n):
    return bytes(rng.getrandbits(8) for _ in range(n))


def pick_offset(rng, decoded, short_bias=0.3):
    reach = min(decoded, MAX_OFFSET)
    if reach < 1:
        return None
    if rng.random() < short_bias:
        return rng.randint(1, min(reach, 40))
    return rng.randint(1, reach)


def compressed_block(rng, stream, sequences):
    """Encode (literal count, match length) pairs and a last literal run."""
    body = bytearray()
    for literal_count, match in sequences[:-1]:
        literals = random_bytes(rng, literal_count)
        stream.decoded += literal_count
        offset = pick_offset(rng, stream.decoded)
        if offset is None:
            literals = random_bytes(rng, 1)
            stream.decoded += 1
            offset = 1
        body += encode_sequence(literals, match, offset)
        stream.decoded += match
    last_count = sequences[-1][0]
    body += encode_last(random_bytes(rng, last_count))
    stream.decoded += last_count
    stream.data += size_word(len(body), False) + body


def stored_block(rng, stream, size):
    stream.data += size_word(size, True) + random_bytes(rng, size)
    stream.decoded += size


# sequence mixes
def mix_geometric(rng, count):
    return [(geometric(rng, 8), 4 + geometric(rng, 4)) for _ in range(count)]


def mix_alternating(rng, count):
    return [(4, 4) if k % 2 == 0 else (4, 20) for k in range(count)]


def mix_fifteen(rng, count):
    return [(1, 180) if k % 16 == 15 else (1, 4) for k in range(count)]


def mix_wide(rng, count):
    out = []
    for _ in range(count):
        r = rng.random()
        if r < 0.5:
            lit, match = rng.randint(0, 20), rng.randint(4, 24)
        elif r < 0.7:
            lit, match = rng.randint(0, 40), rng.randint(4, 300)
        elif r < 0.8:
            lit, match = rng.randint(14, 18), rng.randint(17, 21)
        elif r < 0.9:
            lit, match = rng.randint(30, 700), rng.randint(4, 40)
        elif r < 0.97:
            lit, match = rng.randint(0, 10), rng.randint(250, 1200)
        else:
            lit, match = rng.randint(0, 300), rng.randint(60000, 140000)
        out.append((lit, match))
    return out


def mix_long(rng, count):
    out = []
    for _ in range(count):
        literal_count = rng.randint(500, 3000) if rng.random() < 0.1 else rng.randint(14, 300)
        out.append((literal_count, rng.choice([4, 5, rng.randint(4, 40), rng.randint(250, 600)])))
    return out


MIXES = {
    "long": mix_long,
    "geometric": mix_geometric,
    "alternating": mix_alternating,
    "fifteen": mix_fifteen,
    "wide": mix_wide,
}


def input_rate_streams(rng):
    """(name, stream, stored blocks, compressed blocks) for the input-rate runs."""
    streams = []
    for literal_count, match, target in ((33, 8, 16384), (200, 5, 16384), (200, 4, 16384), (16, 4, 8192),
                                         (31, 4, 8192), (64, 4, 8192), (255, 4, 8192)):
        stream = Stream()
        blocks = 0
        while stream.decoded < target:
            compressed_block(rng, stream, [(literal_count, match)] * 80 + [(rng.randint(0, 20), 0)])
            blocks += 1
        streams.append(("runs_%d_%d" % (literal_count, match), stream, 0, blocks))
    stream = Stream()
    blocks = 0
    while stream.decoded < 8192:
        compressed_block(rng, stream, [(rng.randint(16, 255), 4) for _ in range(20)] + [(0, 0)])
        blocks += 1
    streams.append(("runs_16_255", stream, 0, blocks))
    for name, low, high, target in (("stored_small", 1, 64, 4096), ("stored_large", 1000, 8000, 20000)):
        stream = Stream()
        blocks = 0
        while stream.decoded < target:
            stored_block(rng, stream, rng.randint(low, high))
            blocks += 1
        streams.append((name, stream, blocks, 0))
    stream = Stream()
    blocks = 0
    while stream.decoded < 8192:
        compressed_block(rng, stream, [(rng.randint(1, 300), 0)])
        blocks += 1
    streams.append(("literal_only", stream, 0, blocks))
    for literal_count in (4096, 16384, 65536):
        stream = Stream()
        compressed_block(rng, stream, [(literal_count, 0)])
        compressed_block(rng, stream, [(literal_count, 0)])
        streams.append(("literal_only_%d" % literal_count, stream, 0, 2))
    for literal_count in (300, 1000):
        stream = Stream()
        blocks = 0
        while stream.decoded < 32768:
            compressed_block(rng, stream, [(literal_count, 4)] * 15 + [(rng.randint(0, 20), 0)])
            blocks += 1
        streams.append(("runs_%d_4" % literal_count, stream, 0, blocks))
    return streams


def overrun_cases(rng):
    """Literal runs declared longer than their block, followed by a good block."""
    cases = []
    for literal_count, over in ((20, 1), (20, 10), (20, 19), (200, 1), (200, 10), (200, 50)):
        for _ in range(2):
            stream = Stream()
            stored_block(rng, stream, 40)
            literals = random_bytes(rng, literal_count)
            body = encode_last(literals)[:-over]
            stream.data += size_word(len(body), False) + body
            compressed_block(rng, stream, [(rng.randint(0, 40), rng.randint(4, 40)), (5, 0)])
            cases.append(("overrun_%d_%d" % (literal_count, over), stream.data))
    return cases


def build_packet(rng, mix, sequences_per_block, blocks, stored_share=0.0, empty_share=0.0):
    stream = Stream()
    for _ in range(blocks):
        r = rng.random()
        if r < empty_share:
            stream.data += size_word(0, rng.random() < 0.5)
        elif r < empty_share + stored_share:
            stored_block(rng, stream, rng.choice([1, 5, 31, 32, 33, 63, 64, 65, 100, 200, 500]))
        else:
            count = max(1, sequences_per_block)
            sequences = MIXES[mix](rng, count)
            sequences.append((rng.choice([0, 1, 5, 14, 15, 16, 40, 64, 65, 130]), 0))
            compressed_block(rng, stream, sequences)
    return stream


# damage
def damage(rng, data):
    kind = rng.randrange(6)
    data = bytearray(data)
    if not data:
        return data
    if kind == 0:
        cut = rng.randrange(0, len(data))
        return data[:cut]
    if kind == 1:
        position = rng.randrange(len(data))
        data[position] = rng.getrandbits(8)
        return data
    if kind == 2:
        # zero a two-byte field somewhere, often an offset
        position = rng.randrange(max(1, len(data) - 1))
        data[position:position + 2] = b"\x00\x00"
        return data
    if kind == 3:
        position = rng.randrange(len(data))
        data[position] = 255
        return data
    if kind == 4:
        # first block size off by a little
        size = int.from_bytes(data[0:4], "little")
        size = (size & 0x80000000) | max(0, (size & 0x7FFFFFFF) + rng.choice([-3, -2, -1, 1, 2]))
        data[0:4] = size.to_bytes(4, "little")
        return data
    position = rng.randrange(len(data))
    data[position] = 0xFF
    if position + 1 < len(data):
        data[position + 1] = 0xFF
    return data


class Result:
    def __init__(self):
        self.commands = []
        self.literals = bytearray()
        self.error = 0
        self.blocks = 0
        self.sequences = 0


def reference(data):
    """Parse a packet in stream order, as the parser must.

    The parser cuts literal runs and stored blocks into literal-only commands
    where its ring fill happens to fall, so commands are compared merged: the
    literal count of every literal-only command is added to the next command
    that has a match, or to the packet's last command."""
    res = Result()
    pos = 0
    end = len(data)
    decoded = 0
    pending = 0

    def literals(run):
        nonlocal decoded, pending
        res.literals += run
        decoded += len(run)
        pending += len(run)

    def emit(match, offset):
        nonlocal decoded, pending
        res.commands.append([pending, match, offset, 0])
        decoded += match
        pending = 0

    while True:
        if pos == end:
            res.commands.append([pending, 0, 0, 1])
            return res
        if end - pos < 4:
            res.error = 4
            return res
        word = int.from_bytes(data[pos:pos + 4], "little")
        pos += 4
        size = word & 0x7FFFFFFF
        block_end = pos + size
        if size == 0:
            res.blocks += 1
            continue
        if word >> 31:
            if block_end > end:
                literals(data[pos:end])
                res.error = 4
                return res
            literals(data[pos:block_end])
            pos = block_end
            res.blocks += 1
            continue
        while True:
            if pos >= block_end:
                res.error = 3
                return res
            if pos >= end:
                res.error = 4
                return res
            token = data[pos]
            pos += 1
            literal_count = token >> 4
            if literal_count == 15:
                while True:
                    if pos >= block_end:
                        res.error = 3
                        return res
                    if pos >= end:
                        res.error = 4
                        return res
                    value = data[pos]
                    pos += 1
                    literal_count += value
                    if value != 255:
                        break
            if pos + literal_count > block_end:
                res.error = 3
                return res
            if pos + literal_count > end:
                literals(data[pos:end])
                res.error = 4
                return res
            literals(data[pos:pos + literal_count])
            pos += literal_count
            if pos == block_end:
                res.sequences += 1
                res.blocks += 1
                break
            if pos + 2 > block_end:
                res.error = 3
                return res
            if pos + 2 > end:
                res.error = 4
                return res
            offset = data[pos] | (data[pos + 1] << 8)
            pos += 2
            if offset == 0:
                res.error = 1
                return res
            if offset > decoded:
                res.error = 2
                return res
            match = (token & 15) + 4
            if (token & 15) == 15:
                while True:
                    if pos >= block_end:
                        res.error = 3
                        return res
                    if pos >= end:
                        res.error = 4
                        return res
                    value = data[pos]
                    pos += 1
                    match += value
                    if match > 65535:
                        emit(65535, offset)
                        match -= 65535
                    if value != 255:
                        break
            emit(match, offset)
            res.sequences += 1


def split_beats(rng, data, mode):
    beats = []
    pos = 0
    while pos < len(data):
        if mode == BEATS_FULL:
            n = min(16, len(data) - pos)
        else:
            r = rng.random()
            if r < 0.08:
                n = 0
            elif r < 0.5:
                n = 16
            else:
                n = rng.randint(1, 16)
            n = min(n, len(data) - pos)
        beats.append(data[pos:pos + n])
        pos += n
    if not beats or (mode == BEATS_RANDOM and rng.random() < 0.2):
        beats.append(b"")
    lines = []
    for k, chunk in enumerate(beats):
        n = len(chunk)
        keep = (1 << n) - 1
        if mode == BEATS_RANDOM and n < 15:
            keep |= rng.getrandbits(16) & ~((1 << (n + 1)) - 1) & 0xFFFF
        raw = bytearray(chunk) + bytearray(rng.getrandbits(8) for _ in range(16 - n))
        last = 1 if k == len(beats) - 1 else 0
        lines.append("%04x %d %s" % (keep, last, raw[::-1].hex()))
    return lines


def write_case(out, name, kind, pop, gaps, data, res, beat_lines, bubbles=-1):
    literal_lines = [res.literals[k:k + 64].hex() for k in range(0, len(res.literals), 64)]
    out.append("case %s %d %d %d %d %d %d %d %d %d %d %d %d" % (
        name, kind, pop, gaps, len(beat_lines), len(res.commands), len(res.literals),
        len(literal_lines), res.error, res.blocks, res.sequences, len(data), bubbles))
    out.extend(beat_lines)
    for lit, match, offset, last in res.commands:
        out.append("%d %d %d %d" % (lit, match, offset, last))
    out.extend(literal_lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=200)
    parser.add_argument("--out", required=True)
    parser.add_argument("--performance", action="store_true",
                        help="write only the three throughput workloads")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = []

    if args.performance:
        for mix, count in (("geometric", 4000), ("alternating", 4000), ("fifteen", 4000)):
            stream = build_packet(rng, mix, 400, count // 400)
            res = reference(stream.data)
            assert res.error == 0
            write_case(out, "perf_" + mix, KIND_DECODE, POP_ALL, BEATS_FULL, stream.data, res,
                       split_beats(rng, stream.data, BEATS_FULL))
        # literal-heavy and stored streams must go at the input rate, with at
        # most one bubble a stored block and two a compressed block
        for name, stream, stored, compressed in input_rate_streams(rng):
            res = reference(stream.data)
            assert res.error == 0
            write_case(out, "perf_" + name, KIND_DECODE, POP_ALL, BEATS_FULL, stream.data, res,
                       split_beats(rng, stream.data, BEATS_FULL), stored + 2 * compressed)
    else:
        for name, data in overrun_cases(rng):
            res = reference(data)
            assert res.error == 3, (name, res.error)
            gaps = rng.choice([BEATS_FULL, BEATS_RANDOM])
            write_case(out, name, KIND_DECODE, rng.choice([POP_ALL, POP_RANDOM]), gaps, data, res,
                       split_beats(rng, data, gaps))
        for index in range(args.cases):
            r = rng.random()
            mix = rng.choice(list(MIXES))
            pop = rng.choice([POP_ALL, POP_RANDOM, POP_RANDOM, POP_SLOW])
            gaps = rng.choice([BEATS_FULL, BEATS_RANDOM, BEATS_RANDOM])
            if r < 0.05:
                # drain of a packet while idle
                data = random_bytes(rng, rng.randint(0, 300))
                res = Result()
                write_case(out, "drain%d" % index, KIND_DRAIN, pop, gaps, data, res,
                           split_beats(rng, data, gaps))
                continue
            stream = build_packet(rng, mix, rng.choice([1, 2, 5, 20, 60]), rng.randint(1, 6),
                                  stored_share=rng.choice([0.0, 0.2, 0.5]),
                                  empty_share=rng.choice([0.0, 0.1, 0.3]))
            data = stream.data
            if r < 0.4:
                data = damage(rng, data)
            if r > 0.97:
                data = bytearray()
            res = reference(data)
            name = "%s%d" % ("damaged_" if r < 0.4 else "", index)
            write_case(out, name, KIND_DECODE, pop, gaps, data, res, split_beats(rng, data, gaps))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
