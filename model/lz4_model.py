"""Reference model of the LZ4 append-resume engine, and an LZ4 sequence encoder."""

import random
import struct

WINDOW = 65536
WINDOW_MASK = WINDOW - 1
MAX_OFFSET_SENT = 65472
MAX_COMPARE = 32
BUCKETS = 256
WAYS = 4
HASH_MULTIPLIER = 2654435761

ERROR_NONE = 0
ERROR_ZERO_OFFSET = 1
ERROR_BEYOND_HISTORY = 2
ERROR_BLOCK_OVERRUN = 3
ERROR_PACKET_END = 4

STORED_FLAG = 1 << 31


def bucket_of(word):
    return ((word * HASH_MULTIPLIER) & 0xFFFFFFFF) >> 24


def word_at(data, index):
    return data[index] | (data[index + 1] << 8) | (data[index + 2] << 16) | (data[index + 3] << 24)


# decode

class DecodeResult:
    def __init__(self):
        self.output = bytearray()
        self.blocks = 0
        self.sequences = 0
        self.error = ERROR_NONE
        self.error_position = None
        self.partial = 0

    def byte_limit(self):
        """The most output bytes that DEC_BYTES may count: all of the output
        of a clean packet, or after an error the bytes that the packet defines
        before it, with the part of a failed literal run or stored block that
        the packet holds up to the block's end."""
        return len(self.output) + self.partial


class _Stop(Exception):
    pass


class _Decoder:
    """Decodes one packet. With early set, a literal run or an offset that
    reaches past the block's end is reported as soon as its length is known;
    without it the bytes are taken one by one. Both readings fit the interface
    document, and the case generator only keeps error cases on which they
    agree."""

    def __init__(self, packet, early):
        self.packet = packet
        self.early = early
        self.result = DecodeResult()
        self.pos = 0
        self.block_end = 0

    def fail(self, code):
        self.result.error = code
        self.result.error_position = self.pos
        raise _Stop()

    def byte(self):
        if self.pos >= self.block_end:
            self.fail(ERROR_BLOCK_OVERRUN)
        if self.pos >= len(self.packet):
            self.fail(ERROR_PACKET_END)
        value = self.packet[self.pos]
        self.pos += 1
        return value

    def extended(self, base):
        length = base
        while True:
            value = self.byte()
            length += value
            if value != 255:
                return length

    def run(self):
        try:
            self.packet_loop()
        except _Stop:
            pass
        return self.result

    def packet_loop(self):
        packet = self.packet
        result = self.result
        while self.pos < len(packet):
            if self.pos + 4 > len(packet):
                self.pos = len(packet)
                self.fail(ERROR_PACKET_END)
            size = struct.unpack_from("<I", packet, self.pos)[0]
            self.pos += 4
            length = size & 0x7FFFFFFF
            self.block_end = self.pos + length
            if size & STORED_FLAG:
                if self.block_end > len(packet):
                    result.partial = len(packet) - self.pos
                    self.pos = len(packet)
                    self.fail(ERROR_PACKET_END)
                result.output += packet[self.pos:self.block_end]
                self.pos = self.block_end
            elif length > 0:
                self.sequences()
            result.blocks += 1

    def sequences(self):
        out = self.result.output
        while True:
            token = self.byte()
            self.result.sequences += 1
            literal_length = token >> 4
            if literal_length == 15:
                literal_length = self.extended(15)
            literal_end = self.pos + literal_length
            if self.early and literal_end > min(self.block_end, len(self.packet)):
                self.result.partial = min(self.block_end, len(self.packet)) - self.pos
            if self.early and literal_end > self.block_end:
                self.fail(ERROR_BLOCK_OVERRUN)
            if self.early or literal_end <= self.block_end:
                if literal_end > len(self.packet):
                    self.pos = len(self.packet)
                    self.fail(ERROR_PACKET_END)
                out += self.packet[self.pos:literal_end]
                self.pos = literal_end
            else:
                for _ in range(literal_length):
                    out.append(self.byte())
            if self.pos == self.block_end:
                return
            if self.early and self.pos + 2 > self.block_end:
                self.fail(ERROR_BLOCK_OVERRUN)
            low = self.byte()
            high = self.byte()
            offset = low | (high << 8)
            if offset == 0:
                self.fail(ERROR_ZERO_OFFSET)
            if offset > min(len(out), WINDOW):
                self.fail(ERROR_BEYOND_HISTORY)
            match_length = token & 15
            if match_length == 15:
                match_length = self.extended(15)
            match_length += 4
            start = len(out) - offset
            if offset >= match_length:
                out += out[start:start + match_length]
            else:
                for k in range(match_length):
                    out.append(out[start + k])


def decode_packet(packet, early=True):
    return _Decoder(bytes(packet), early).run()


def decode_agrees(packet):
    """True when the early and byte-by-byte readings give the same error."""
    first = decode_packet(packet, True)
    second = decode_packet(packet, False)
    return first.error == second.error


# hash table

class HashTable:
    def __init__(self):
        self.clear()

    def clear(self):
        self.position = [[0] * WAYS for _ in range(BUCKETS)]
        self.valid = [[False] * WAYS for _ in range(BUCKETS)]
        self.pointer = [0] * BUCKETS

    def insert(self, bucket, position):
        way = self.pointer[bucket]
        self.position[bucket][way] = position
        self.valid[bucket][way] = True
        self.pointer[bucket] = (way + 1) % WAYS

    def ways(self, bucket):
        return [(self.position[bucket][w], self.valid[bucket][w]) for w in range(WAYS)]


# records

def record(lookup, candidate=0, offset=0, length=0, found=False, last=False):
    return (lookup & 0xFFFF) | ((candidate & 0xFFFF) << 16) | ((offset & 0xFFFF) << 32) \
        | ((length & 0x3F) << 48) | (int(found) << 54) | (int(last) << 55)


def record_fields(value):
    return {
        "lookup": value & 0xFFFF,
        "candidate": (value >> 16) & 0xFFFF,
        "offset": (value >> 32) & 0xFFFF,
        "length": (value >> 48) & 0x3F,
        "found": (value >> 54) & 1,
        "last": (value >> 55) & 1,
    }


class RunResult:
    def __init__(self):
        self.error = ERROR_NONE
        self.decoded = 0
        self.decoded_limit = 0
        self.blocks = 0
        self.sequences = 0
        self.end_position = 0
        self.history_length = 0
        self.rehash_inserts = 0
        self.new_bytes = 0
        self.lookups = 0
        self.records = []

    def counters(self):
        """Counter registers whose values a clean run fixes."""
        return {
            "DEC_BYTES": self.decoded,
            "DEC_BLOCKS": self.blocks,
            "DEC_SEQUENCES": self.sequences,
            "REHASH_INSERTS": self.rehash_inserts,
            "NEW_BYTES": self.new_bytes,
            "LOOKUPS": self.lookups,
            "RECORDS": len(self.records),
        }


def rehash(table, stream, decoded):
    history = min(decoded, WINDOW)
    end = decoded & WINDOW_MASK
    start = (end - history) & WINDOW_MASK
    base = decoded - history
    table.clear()
    inserts = 0
    k = 0
    while 3 * k + 4 <= history:
        table.insert(bucket_of(word_at(stream, base + 3 * k)), (start + 3 * k) & WINDOW_MASK)
        inserts += 1
        k += 1
    return inserts


def match(table, stream, decoded, new_length):
    """Looks up every new position; stream holds the decoded bytes followed
    by the new bytes."""
    end = decoded & WINDOW_MASK
    records = []
    for i in range(new_length):
        position = (end + i) & WINDOW_MASK
        here = decoded + i
        left = new_length - i
        if left < 4:
            records.append(record(position, last=True))
            continue
        bucket = bucket_of(word_at(stream, here))
        found = []
        for candidate, valid in table.ways(bucket):
            if not valid:
                continue
            offset = (position - candidate) & WINDOW_MASK
            if offset == 0 or offset > MAX_OFFSET_SENT:
                continue
            limit = min(MAX_COMPARE, left)
            length = 0
            while length < limit and stream[here + length - offset] == stream[here + length]:
                length += 1
            found.append((candidate, offset, length))
        if found:
            for n, (candidate, offset, length) in enumerate(found):
                records.append(record(position, candidate, offset, length, True, n == len(found) - 1))
        else:
            records.append(record(position, last=True))
        table.insert(bucket, position)
    return records


def run(packet, new_data):
    """One run: decode, rehash and match, or a decode that stops on an error."""
    result = RunResult()
    decode = decode_packet(packet)
    result.error = decode.error
    result.blocks = decode.blocks
    result.sequences = decode.sequences
    result.decoded_limit = decode.byte_limit()
    if decode.error:
        return result
    decoded = len(decode.output)
    result.decoded = decoded
    result.end_position = decoded & WINDOW_MASK
    result.history_length = min(decoded, WINDOW)
    table = HashTable()
    result.rehash_inserts = rehash(table, decode.output, decoded)
    stream = bytes(decode.output) + bytes(new_data)
    result.new_bytes = len(new_data)
    result.lookups = len(new_data)
    result.records = match(table, stream, decoded, len(new_data))
    return result


# encoder

class Sequence:
    """Literal bytes, then a match of match_length bytes at offset (none when
    match_length is 0, which only the last sequence of a block may use)."""

    def __init__(self, literals, match_length=0, offset=0):
        self.literals = bytes(literals)
        self.match_length = match_length
        self.offset = offset


def _length_bytes(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return out


def encode_sequence(sequence, raw_offset=None):
    literal_length = len(sequence.literals)
    out = bytearray()
    token_literal = min(literal_length, 15)
    token_match = 0
    if sequence.match_length:
        token_match = min(sequence.match_length - 4, 15)
    out.append((token_literal << 4) | token_match)
    if literal_length >= 15:
        out += _length_bytes(literal_length - 15)
    out += sequence.literals
    if sequence.match_length:
        offset = sequence.offset if raw_offset is None else raw_offset
        out += struct.pack("<H", offset)
        if sequence.match_length - 4 >= 15:
            out += _length_bytes(sequence.match_length - 19)
    return out


def encode_block_body(sequences):
    body = bytearray()
    for sequence in sequences:
        body += encode_sequence(sequence)
    return body


def block(body, stored=False, size=None):
    if size is None:
        size = len(body)
    return struct.pack("<I", size | (STORED_FLAG if stored else 0)) + bytes(body)


def compressed_block(sequences):
    return block(encode_block_body(sequences))


def stored_block(data):
    return block(data, stored=True)


def apply_sequences(output, sequences):
    """Decodes sequences onto output, to track what a generator has made."""
    for sequence in sequences:
        output += sequence.literals
        start = len(output) - sequence.offset
        for k in range(sequence.match_length):
            output.append(output[start + k])
    return output


class StreamBuilder:
    """Builds a packet of LZ4 blocks from chosen literal and match lengths.
    Offsets are kept within the bytes decoded so far, so the packet is legal."""

    def __init__(self, rng):
        self.rng = rng
        self.output = bytearray()
        self.packet = bytearray()
        self.pending = []

    def decoded(self):
        return len(self.output)

    def add(self, literals, match_length=0, offset=0):
        sequence = Sequence(literals, match_length, offset)
        if match_length:
            assert 4 <= match_length
            assert 1 <= offset <= min(len(self.output) + len(sequence.literals), 65535)
        apply_sequences(self.output, [sequence])
        self.pending.append(sequence)

    def close_block(self, tail_literals=b""):
        """Ends the block with a literal-only sequence."""
        self.add(tail_literals)
        self.packet += compressed_block(self.pending)
        self.pending = []

    def stored(self, data):
        assert not self.pending
        self.output += data
        self.packet += stored_block(data)

    def empty_block(self, stored=False):
        assert not self.pending
        self.packet += block(b"", stored=stored)


def geometric(rng, mean, minimum=0):
    """Geometric length on minimum, minimum + 1, ... with the given mean."""
    extra = mean - minimum
    if extra <= 0:
        return minimum
    p = 1.0 / (extra + 1.0)
    n = 0
    while rng.random() > p:
        n += 1
    return minimum + n


# self-checks

def _check_round_trip(seed, count):
    rng = random.Random(seed)
    for _ in range(count):
        builder = StreamBuilder(rng)
        for _ in range(rng.randrange(1, 5)):
            if rng.random() < 0.2:
                builder.stored(bytes(rng.randrange(256) for _ in range(rng.randrange(0, 300))))
                continue
            for _ in range(rng.randrange(0, 40)):
                minimum = 0 if builder.decoded() else 1
                literals = bytes(rng.randrange(256) for _ in range(geometric(rng, 8, minimum)))
                available = builder.decoded() + len(literals)
                offset = rng.randrange(1, min(available, 65535) + 1)
                builder.add(literals, geometric(rng, 8, 4), offset)
            builder.close_block(bytes(rng.randrange(256) for _ in range(rng.randrange(0, 20))))
        decode = decode_packet(builder.packet)
        assert decode.error == ERROR_NONE, decode.error
        assert decode.output == builder.output
        assert decode_agrees(builder.packet)


def _check_errors():
    # offset zero after four literals
    body = encode_sequence(Sequence(b"abcd", 4, 1), raw_offset=0) + encode_sequence(Sequence(b"x"))
    assert decode_packet(block(body)).error == ERROR_ZERO_OFFSET
    assert decode_packet(block(body)).byte_limit() == 4
    # a stored block cut after six of its ten bytes, and a literal run cut after five
    result = decode_packet(stored_block(b"abcdefghij")[:10])
    assert result.error == ERROR_PACKET_END and result.byte_limit() == 6
    body = encode_sequence(Sequence(b"abcd", 4, 4)) + encode_sequence(Sequence(b"0123456789"))
    result = decode_packet(block(body)[:-5])
    assert result.error == ERROR_PACKET_END and result.byte_limit() == 13
    # offset one beyond the decoded bytes, and exactly at them
    body = encode_sequence(Sequence(b"abcd", 4, 5)) + encode_sequence(Sequence(b"x"))
    assert decode_packet(block(body)).error == ERROR_BEYOND_HISTORY
    body = encode_sequence(Sequence(b"abcd", 4, 4)) + encode_sequence(Sequence(b"x"))
    assert decode_packet(block(body)).output == b"abcdabcdx"
    # a block that ends after a match has no room for the next token
    body = encode_sequence(Sequence(b"abcd", 4, 4))
    assert decode_packet(block(body)).error == ERROR_BLOCK_OVERRUN
    # an offset is checked before the extension bytes of its match length
    lead = stored_block(bytes(64))
    zero = bytes.fromhex("11410500" "2f26f8" "0000" "ff")
    beyond = bytes.fromhex("11410500" "2f26f8" "ffff" "ff")
    assert decode_packet(lead + block(zero) + stored_block(bytes(20))).error == ERROR_ZERO_OFFSET
    assert decode_packet(lead + block(beyond) + stored_block(bytes(20))).error == ERROR_BEYOND_HISTORY
    assert decode_packet(lead + block(zero, size=16)).error == ERROR_ZERO_OFFSET
    # a literal run past the block, with another block behind it
    body = encode_sequence(Sequence(b"abcdef"))
    packet = block(body[:-2]) + block(b"\x10z")
    assert decode_packet(packet, True).error == ERROR_BLOCK_OVERRUN
    assert decode_packet(packet, False).error == ERROR_BLOCK_OVERRUN
    # every cut of a clean packet ends inside a block or is a whole block
    builder = StreamBuilder(random.Random(1))
    builder.add(b"0123456789abcdefghij", 300, 7)
    builder.close_block(b"tail")
    builder.stored(b"stored bytes")
    whole = bytes(builder.packet)
    boundaries = {0, len(whole) - 4 - 12, len(whole)}
    for cut in range(1, len(whole)):
        result = decode_packet(whole[:cut])
        expected = ERROR_NONE if cut in boundaries else ERROR_PACKET_END
        assert result.error == expected, (cut, result.error)
        assert decode_agrees(whole[:cut])


def _check_records():
    # history "abcdabcd..." of 12 bytes; new data repeats it
    history = b"abcdefghabcd"
    new = b"abcdefgh"
    packet = stored_block(history)
    result = run(packet, new)
    assert result.rehash_inserts == 3  # positions 0, 3, 6
    # lookup at 12 ("abcd"): bucket holds position 0 (word "abcd"), offset 12
    # and position 8 is not inserted (8 is not 3k), so one record of length 8
    first = record_fields(result.records[0])
    assert first == {"lookup": 12, "candidate": 0, "offset": 12, "length": 8, "found": 1, "last": 1}, first
    # the last three positions have fewer than four bytes left
    for value in result.records[-3:]:
        fields = record_fields(value)
        assert fields["found"] == 0 and fields["last"] == 1
    assert [record_fields(r)["lookup"] for r in result.records[-3:]] == [17, 18, 19]
    # round robin: five inserts of one word leave the last four, oldest first
    table = HashTable()
    for position in range(5):
        table.insert(7, position * 10)
    assert table.ways(7) == [(40, True), (10, True), (20, True), (30, True)]
    # a run of zero bytes: every way of bucket 0 holds a zero word
    assert bucket_of(0) == 0
    result = run(stored_block(bytes(100)), bytes(8))
    fields = [record_fields(r) for r in result.records]
    # history inserts 0, 3, ..., 96 (33 of them), so ways 0 to 3 hold 96, 87, 90, 93
    assert [f["candidate"] for f in fields[:4]] == [96, 87, 90, 93]
    assert [f["length"] for f in fields[:4]] == [8, 8, 8, 8]
    assert [f["last"] for f in fields[:4]] == [0, 0, 0, 1]
    # lookup 101 sees the insert of 100 in way 1
    assert fields[4]["candidate"] == 96 and fields[5]["candidate"] == 100 and fields[5]["offset"] == 1
    assert fields[5]["length"] == 7
    assert len(fields) == 5 * 4 + 3
    # offsets above 65472 are dropped, and offset 0 too
    data = bytes(65536)
    result = run(stored_block(b"WXYZ" + data[4:]), b"WXYZ")
    assert result.end_position == 0
    fields = record_fields(result.records[0])
    assert fields["found"] == 0, fields


def self_check():
    _check_round_trip(11, 200)
    _check_errors()
    _check_records()


if __name__ == "__main__":
    self_check()
    print("model self-check passed")
