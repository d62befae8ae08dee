#!/usr/bin/env python3
"""Command streams and expected output for the copy engine unit bench.

Each case is a folder with meta.txt (one line per decode: commands, literal
bytes, output bytes), cmds.hex (lit_len, match_len, offset, last packed as
{last, offset, match_len, lit_len}), lits.hex and out.hex (one byte a line).
"""

import argparse
import os
import random

MAX_LIT = 64
MAX_MATCH = 65535
MAX_OFFSET = 65535


class Decode:
    """Builds one decode and its byte-exact output."""

    def __init__(self, rng):
        self.rng = rng
        self.cmds = []
        self.lits = []
        self.out = bytearray()

    def literal_bytes(self, count):
        return [self.rng.randrange(256) for _ in range(count)]

    def add(self, lit_len, match_len, offset):
        """Appends one sequence, split the way the parser splits it."""
        while lit_len > MAX_LIT:
            self.emit(MAX_LIT, 0, self.rng.randrange(1, 65536))
            lit_len -= MAX_LIT
        if match_len == 0:
            if lit_len > 0:
                self.emit(lit_len, 0, self.rng.randrange(1, 65536))
            return
        offset = max(1, min(offset, len(self.out) + lit_len, MAX_OFFSET))
        first = True
        while match_len > 0:
            part = min(match_len, MAX_MATCH)
            self.emit(lit_len if first else 0, part, offset)
            first = False
            match_len -= part

    def emit(self, lit_len, match_len, offset):
        data = self.literal_bytes(lit_len)
        self.lits.extend(data)
        self.out.extend(data)
        if match_len:
            assert 1 <= offset <= min(len(self.out), MAX_OFFSET)
            for _ in range(match_len):
                self.out.append(self.out[-offset])
        self.cmds.append([lit_len, match_len, offset if match_len else offset & 0xFFFF, 0])

    def finish(self):
        if not self.cmds:
            self.cmds.append([0, 0, 0, 1])
        else:
            self.cmds[-1][3] = 1


def geometric(rng, mean):
    """Geometric count from 0 with the given mean."""
    p = 1.0 / (mean + 1.0)
    count = 0
    while rng.random() > p:
        count += 1
    return count


def random_offset(rng, low, high, produced):
    """Offset drawn from low to high, but never beyond the bytes produced."""
    high = min(high, produced, MAX_OFFSET)
    low = min(low, high)
    return rng.randint(max(low, 1), max(high, 1))


def mixed_offset(rng, produced):
    pick = rng.random()
    if pick < 0.10:
        return random_offset(rng, 1, 15, produced)
    if pick < 0.33:
        return random_offset(rng, 16, 63, produced)
    return random_offset(rng, 64, MAX_OFFSET, produced)


def workload_geometric(rng, size):
    dec = Decode(rng)
    dec.add(16, 0, 1)
    while len(dec.out) < size:
        lit = geometric(rng, 8)
        match = 4 + geometric(rng, 4)
        dec.add(lit, match, mixed_offset(rng, len(dec.out) + lit))
    dec.finish()
    return [dec]


def workload_alternating(rng, size):
    dec = Decode(rng)
    dec.add(16, 0, 1)
    index = 0
    while len(dec.out) < size:
        match = 4 if index % 2 == 0 else 20
        dec.add(4, match, random_offset(rng, 1, MAX_OFFSET, len(dec.out) + 4))
        index += 1
    dec.finish()
    return [dec]


def workload_groups(rng, size):
    dec = Decode(rng)
    dec.add(16, 0, 1)
    index = 0
    while len(dec.out) < size:
        match = 180 if index % 16 == 15 else 4
        dec.add(1, match, random_offset(rng, 1, MAX_OFFSET, len(dec.out) + 1))
        index += 1
    dec.finish()
    return [dec]


def workload_directed(rng):
    decodes = []

    # empty decode, one byte, one row, one row plus one
    for total in (0, 1, 31, 32, 33):
        dec = Decode(rng)
        if total:
            dec.add(min(total, 64), 0, 1)
        dec.finish()
        decodes.append(dec)

    # every short offset with long and short matches
    dec = Decode(rng)
    dec.add(40, 0, 1)
    for offset in range(1, 40):
        for match in (4, offset - 1, offset, offset + 1, 33, 70):
            if match >= 1:
                dec.add(rng.randint(0, 5), match, offset)
    for offset in range(1, 33):
        dec.add(0, 300, offset)
    dec.finish()
    decodes.append(dec)

    # literal runs of every length, then matches right behind them
    dec = Decode(rng)
    dec.add(10, 0, 1)
    for lit in range(0, 70):
        dec.add(lit, rng.choice([0, 4, 5, 17, 32, 64]), rng.randint(1, 80))
    dec.finish()
    decodes.append(dec)

    # wrapped window: offsets 65505 to 65535 reach the unwritten part of a row
    dec = Decode(rng)
    dec.add(64, 0, 1)
    while len(dec.out) < 70000:
        lit = rng.randint(0, 64)
        dec.add(lit, rng.randint(0, 40), random_offset(rng, 1, MAX_OFFSET, len(dec.out) + lit))
    for _ in range(600):
        dec.add(rng.randint(0, 6), rng.randint(4, 40), rng.randint(65505, 65535))
    for offset in range(65505, 65536):
        for lit in range(0, 34, 3):
            dec.add(lit, rng.randint(1, 12), offset)
    dec.finish()
    decodes.append(dec)

    # long matches, one longer than a command can hold
    dec = Decode(rng)
    dec.add(64, 0, 1)
    dec.add(3, 70000, 37)
    dec.add(0, 65535, 64)
    dec.add(9, 1000, 1)
    dec.add(1, 5000, 20000)
    dec.add(5, 3, 0)
    dec.finish()
    decodes.append(dec)
    return decodes


def group_decode(rng, size, pick):
    """Fifteen (1,4) and one (1,180) with offsets from pick, after enough history."""
    dec = Decode(rng)
    lead = 2100
    while len(dec.out) < lead:
        dec.add(64, 0, 1)
    index = 0
    while len(dec.out) < lead + size:
        match = 180 if index % 16 == 15 else 4
        dec.add(1, match, pick(len(dec.out) + 1))
        index += 1
    dec.finish()
    return dec


def workload_offsets(rng, size):
    """One decode per constant offset: every bank distance, the listed offsets,
    and a spread of byte alignments within 256."""
    offsets = [64, 100, 296, 1000, 40000]
    offsets += [256 * 3 + 32 * distance + 5 for distance in range(8)]
    offsets += [512 + extra for extra in range(0, 256, 5)]
    decodes = []
    for offset in offsets:
        dec = Decode(rng)
        while len(dec.out) < offset + 64:
            dec.add(64, 0, 1)
        index = 0
        while len(dec.out) < offset + 64 + size:
            match = 180 if index % 16 == 15 else 4
            dec.add(1, match, offset)
            index += 1
        dec.finish()
        decodes.append(dec)
    return decodes


def workload_short(rng, size):
    """Groups at each offset from 1 to 31, then pairs whose second match reads
    bytes of the first one's chunk: (1,4) twice and (1,4) with (1,180)."""
    decodes = []
    for offset in range(1, 32):
        decodes.append(group_decode(rng, size, lambda produced, offset=offset: offset))
    for offset in range(6, 32):
        dec = Decode(rng)
        dec.add(64, 0, 1)
        index = 0
        while len(dec.out) < 64 + size:
            if index % 2 == 0:
                dec.add(1, 4, offset)
            else:
                dec.add(1, 4 if index % 4 == 1 else 180, offset)
            index += 1
        dec.finish()
        decodes.append(dec)
    return decodes


def workload_repeat(rng, size):
    """Short offsets that reach into the chunk being assembled: runs of short
    sequences at one offset, then at two offsets that alternate, and random
    mixes of literal lengths, match lengths and offsets below 32."""
    decodes = []
    for offset in range(1, 32):
        dec = Decode(rng)
        dec.add(rng.randint(1, 40), 0, 1)
        while len(dec.out) < size:
            dec.add(rng.randint(0, 6), rng.randint(1, 12), offset)
        dec.finish()
        decodes.append(dec)
    for offset in range(1, 32):
        other = rng.randint(1, 31)
        dec = Decode(rng)
        dec.add(40, 0, 1)
        index = 0
        while len(dec.out) < size:
            dec.add(rng.randint(0, 3), rng.randint(1, 8), offset if index % 2 == 0 else other)
            index += 1
        dec.finish()
        decodes.append(dec)
    for _ in range(20):
        dec = Decode(rng)
        dec.add(rng.randint(1, 64), 0, 1)
        while len(dec.out) < size:
            dec.add(rng.choice([0, 1, 2, rng.randint(0, 30)]), rng.choice([1, 2, 4, rng.randint(1, 40)]), rng.randint(1, 31))
        dec.finish()
        decodes.append(dec)
    return decodes


def workload_nearby(rng, size):
    """Fifteen (1,4) and one (1,180) at each constant offset from 1 to 31,
    with a lead of one literal run only, so that the group sets the figure."""
    decodes = []
    for offset in range(1, 32):
        dec = Decode(rng)
        dec.add(32, 0, 1)
        index = 0
        while len(dec.out) < 32 + size:
            dec.add(1, 180 if index % 16 == 15 else 4, offset)
            index += 1
        dec.finish()
        decodes.append(dec)
    return decodes


def workload_clustered(rng, size, count):
    """Offsets drawn from 256k + 32 to 256k + 64, so most pairs of sequences
    read different lines of one bank."""
    return [group_decode(rng, size, lambda produced: min(produced, 256 * rng.randrange(1, 8) + rng.randrange(32, 65)))
            for _ in range(count)]


def workload_aliasing(rng):
    """A row read ahead early, then 256 KB of output that reads no SRAM row, and
    a match whose 18-bit source names the same row again. The SRAM row has been
    rewritten since, so a stale read-ahead tag would return old bytes."""
    dec = Decode(rng)
    while len(dec.out) < 1024:
        dec.add(64, 0, 1)
    dec.add(1, 4, 700)
    source = len(dec.out) + 1 - 900
    dec.add(1, 4, 900)
    dec.add(1, 262144 + 2000 - len(dec.out) - 1, 1)
    dec.add(0, 8, len(dec.out) - (source + 262144))
    dec.add(3, 0, 1)
    dec.finish()
    return [dec]


def clustered_offset(rng, produced, low=32, high=40):
    return min(produced, 256 * rng.randrange(1, 8) + rng.randrange(low, high + 1))


def ahead_groups(rng, dec, groups):
    """Groups with offsets from 256k + 32 to 256k + 40, then a long match and
    eight (1,4) that the read-ahead buffer and the source store take during
    it. Returns their sources."""
    for index in range(16 * groups):
        dec.add(1, 180 if index % 16 == 15 else 4, clustered_offset(rng, len(dec.out) + 1))
    dec.add(1, 280, clustered_offset(rng, len(dec.out) + 1))
    sources = []
    for _ in range(8):
        offset = clustered_offset(rng, len(dec.out) + 1)
        sources.append(len(dec.out) + 1 - offset)
        dec.add(1, 4, offset)
    return sources


def workload_ahead(rng):
    """The read-ahead buffer byte by byte. The first decode fills every entry
    many times. The second writes new bytes over the rows of the first one's
    last entries and then reads them, so entries kept across dec_start would
    return old bytes. The third reads its last entries' rows again 256 KB
    later, after output that reads no SRAM row, so entries kept past the write
    of their row + 2,048 would return old bytes."""
    first = Decode(rng)
    first.add(64, 0, 1)
    while len(first.out) < 2100:
        first.add(64, 0, 1)
    sources = ahead_groups(rng, first, 16)
    first.finish()

    second = Decode(rng)
    while len(second.out) < max(sources) + 256:
        second.add(64, 0, 1)
    for source in sources:
        second.add(1, 4, len(second.out) + 1 - source)
    second.add(2, 0, 1)
    second.finish()

    third = Decode(rng)
    while len(third.out) < 2100:
        third.add(64, 0, 1)
    sources = ahead_groups(rng, third, 4)
    third.add(0, max(sources) + 262144 + 512 - len(third.out), 3)
    for source in sources:
        third.add(1, 4, len(third.out) + 1 - (source + 262144))
    third.add(2, 0, 1)
    third.finish()
    return [first, second, third]


def bank0_group(rng, dec, shorts, long_match, recent):
    """One group of (1,4) sequences, each inside one row of bank 0 on a line
    that none of the others before it reads, then a long match at offset 8."""
    start = len(dec.out)
    lines = [line for line in range(start // 256) if start - 60000 <= 256 * line <= start - 1024 - 32]
    for _ in range(shorts):
        line = rng.choice([line for line in lines if line not in recent])
        recent[:] = (recent + [line])[-(shorts - 1):]
        source = 256 * line + rng.randrange(0, 29)
        dec.add(1, 4, len(dec.out) + 1 - source)
    dec.add(1, long_match, 8)


def workload_defeat(rng, groups, lead=61440, pool=8):
    """The top testbench's bank-defeat stream: groups of 31 (1,4) on 31
    distinct lines of bank 0 and a (1,356) at an offset of 1 to 16, which
    need 33 accesses of bank 0 for 512 bytes. Each line is drawn from the
    pool lines used longest ago, so a line comes back only after about 230
    sequences."""
    dec = Decode(rng)
    while len(dec.out) < lead:
        dec.add(64, 0, 1)
    last_use = {}
    index = 0
    for _ in range(groups):
        start = len(dec.out)
        rows = [row for row in range(0, start // 32, 8) if start - 60000 <= 32 * row <= start - 1024 - 32]
        for _ in range(31):
            row = rng.choice(sorted(rows, key=lambda row: last_use.get(row, -1))[:pool])
            last_use[row] = index
            index += 1
            dec.add(1, 4, len(dec.out) + 1 - (32 * row + rng.randrange(0, 29)))
        dec.add(1, 356, rng.randrange(1, 17))
        index += 1
    dec.finish()
    return [dec]


def workload_bank0(rng):
    """The groups of design review R4-5 and R4-6: 23 (1,4) and a (1,284), and
    31 (1,4) and a (1,380), whose sources all lie on bank 0."""
    decodes = []
    for shorts, long_match, groups, lead in ((23, 284, 60, 8192), (31, 380, 40, 12288)):
        dec = Decode(rng)
        while len(dec.out) < lead:
            dec.add(64, 0, 1)
        recent = []
        for _ in range(groups):
            bank0_group(rng, dec, shorts, long_match, recent)
        dec.finish()
        decodes.append(dec)
    return decodes


def workload_store(rng):
    """Short matches of 1 to 8 bytes with their sources on one bank or spread,
    between long matches at short offsets during which the store fills. The
    literal lengths vary, so that a stored match often starts near the end of
    a chunk and goes on as A. The first decode fills all entries behind one
    long match, and the last ones are long enough to be aborted part way."""
    decodes = []
    dec = Decode(rng)
    while len(dec.out) < 12288:
        dec.add(64, 0, 1)
    recent = []
    for _ in range(4):
        bank0_group(rng, dec, 24, 900, recent)
    dec.finish()
    decodes.append(dec)
    for spread in (False, True, False, True):
        dec = Decode(rng)
        while len(dec.out) < 4096:
            dec.add(64, 0, 1)
        while len(dec.out) < 40000:
            for _ in range(rng.randint(4, 24)):
                lit = rng.choice([0, 1, 2, rng.randint(0, 40)])
                match = rng.randint(1, 8)
                if spread:
                    offset = random_offset(rng, 32, MAX_OFFSET, len(dec.out) + lit)
                else:
                    offset = clustered_offset(rng, len(dec.out) + lit, 32, 255)
                dec.add(lit, match, offset)
            dec.add(rng.randint(0, 3), rng.randint(33, 700), rng.randint(1, 31))
        dec.finish()
        decodes.append(dec)
    return decodes


def workload_lapped(rng):
    """Commands queued behind 140 KB of long matches name rows more than
    4,096 rows ahead of the output, which a 13-bit row compare takes as
    written. X's row is read then, and Y reads the same row once it has
    really been written, from the SRAM or, if X's pair is kept, from stale
    bytes."""
    dec = Decode(rng)
    dec.add(64, 0, 1)
    dec.add(1, 140000, 7)
    dec.add(0, 4, 20)
    source = len(dec.out) - 20 - 5
    dec.add(0, 600, 7)
    dec.add(0, 12, len(dec.out) - source)
    dec.add(3, 0, 1)
    dec.finish()
    return [dec]


def random_lead(dec, size):
    while len(dec.out) < size:
        dec.add(64, 0, 1)


def workload_far(rng):
    """Matches of 8 at offset 65,535 with s[4:0] = 0, 25 and 31, where the
    SRAM row of the source is written again as row r + 2,048 within the same
    chunk. The first decode takes them straight after literals. In the second,
    a long match at a short offset keeps the queues full, so that many of
    them wait in the intake queue and are read for the source store. Each
    group enters the residue cycle of one of the three values (a command
    without literals moves s[4:0] on by 8), so that the literals stay few and
    do not hold the parser back."""
    decodes = []
    for behind_long in (False, True):
        dec = Decode(rng)
        random_lead(dec, 65600)
        for group in range(40):
            if behind_long:
                dec.add(1, 300, 8)
            residue = (0, 25, 31)[group % 3]
            dec.add((residue + 65535 - len(dec.out)) % 32, 8, 65535)
            for _ in range(11):
                dec.add(0, 8, 65535)
            if not behind_long:
                dec.add(rng.randint(1, 64), 0, 1)
        dec.finish()
        decodes.append(dec)
    return decodes


def workload_restart(rng):
    """Short decodes that read the source store soon after their start. The
    bench aborts each one part way, just after a store read, and starts the
    next at once."""
    decodes = []
    for _ in range(9):
        dec = Decode(rng)
        random_lead(dec, 1024)
        while len(dec.out) < 6000:
            for _ in range(rng.randint(6, 14)):
                offset = random_offset(rng, 64, MAX_OFFSET, len(dec.out) + 1)
                dec.add(rng.choice([0, 1, 2]), rng.randint(1, 8), offset)
            dec.add(1, rng.randint(200, 400), rng.randint(1, 31))
        dec.finish()
        decodes.append(dec)
    return decodes


def workload_split(rng):
    """A stored B of (1, 8) whose source has s[4:0] = 28, after an A that
    leaves it 5 bytes of its chunk, so that 4 match bytes come in this chunk
    and 4 in the next. The long match ahead keeps the queues full, so that B
    waits in the intake queue and is read for the store. The chunk cut before
    B depends on the plan, so the lengths of the commands before B are drawn
    at random, and the bench counts the chunks that split 4 / 4 after 27
    bytes of A."""
    dec = Decode(rng)
    random_lead(dec, 4096)
    for _ in range(96):
        dec.add(1, 300 + rng.randrange(32), 8)
        for _ in range(3):
            dec.add(1, 31, 8)
        dec.add(1, 40 + rng.randrange(32), 8)
        start = len(dec.out) + 1
        source = 32 * rng.randrange(32, start // 32 - 4) + 28
        dec.add(1, 8, start - source)
        for _ in range(4):
            dec.add(1, rng.randint(1, 8), random_offset(rng, 64, MAX_OFFSET, len(dec.out) + 1))
    dec.finish()
    return [dec]


def workload_write_wait(rng):
    """Pairs of matches whose sources cross a row boundary, so each takes its
    low pair only, starve the row writes until a write is forced. Between
    them come matches at short offsets that read nothing, and short matches
    far back that wait in the intake queue for the store."""
    decodes = []
    for _ in range(3):
        dec = Decode(rng)
        random_lead(dec, 8192)
        while len(dec.out) < 60000:
            for _ in range(rng.randint(8, 24)):
                start = len(dec.out)
                source = 32 * rng.randrange(8, start // 32 - 40) + rng.randint(20, 31)
                dec.add(0, rng.randint(14, 16), start - source)
            for _ in range(rng.randint(1, 4)):
                dec.add(rng.randint(0, 2), rng.randint(4, 20), rng.randint(1, 31))
                for _ in range(rng.randint(1, 3)):
                    start = len(dec.out)
                    source = 32 * rng.randrange(8, start // 32 - 40) + rng.randint(0, 31)
                    dec.add(1, rng.randint(1, 8), start + 1 - source)
        dec.finish()
        decodes.append(dec)
    return decodes


def workload_lap(rng):
    """Design review R4-1. Matches of 12 bytes that lie in one row are read
    ahead during long matches at a short offset, some of them as high pairs
    (rows t and t + 1 for a source in row t + 1). Then 256 KB of output that
    reads no SRAM row, in commands of 8,000 bytes so that no queued command
    lies a lap ahead, and matches whose 18-bit sources are those of the first
    part again. Their 13-bit rows equal the old tags, so an entry kept valid
    past the write of its rows + 2,048 would give them old bytes."""
    decodes = []
    for _ in range(2):
        dec = Decode(rng)
        random_lead(dec, 4096)
        sources = []
        for _ in range(40):
            dec.add(1, 200, 8)
            for _ in range(6):
                start = len(dec.out) + 1
                source = 32 * rng.randrange(8, start // 32 - 2) + rng.randint(0, 20)
                sources.append(source)
                dec.add(1, 12, start - source)
        target = sources[-1] + 262144 + 40000
        while len(dec.out) < target - 8000:
            dec.add(0, 8000, 3)
        dec.add(0, target - len(dec.out), 3)
        for source in reversed(sources):
            start = len(dec.out) + 1
            dec.add(1, 12, start - (source + 262144))
        dec.add(2, 0, 1)
        dec.finish()
        decodes.append(dec)
    return decodes


def workload_random(rng, count):
    decodes = []
    for _ in range(count):
        dec = Decode(rng)
        size = rng.choice([0, 5, 100, 1000, 5000, 20000, 80000])
        if size:
            dec.add(rng.randint(1, 64), 0, 1)
        style = rng.random()
        while len(dec.out) < size:
            lit = rng.choice([0, 0, 1, 2, 3, 4, 8, rng.randint(0, 64), rng.randint(0, 200)])
            match = rng.choice([0, 4, 5, 6, 8, rng.randint(4, 40), rng.randint(4, 300)])
            if style < 0.3:
                offset = rng.randint(1, 40)
            elif style < 0.6:
                offset = rng.randint(1, 300)
            else:
                offset = random_offset(rng, 1, MAX_OFFSET, len(dec.out) + lit)
            dec.add(lit, match, offset)
        dec.finish()
        decodes.append(dec)
    return decodes


def write_case(folder, decodes):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "meta.txt"), "w") as meta, \
         open(os.path.join(folder, "cmds.hex"), "w") as cmds, \
         open(os.path.join(folder, "lits.hex"), "w") as lits, \
         open(os.path.join(folder, "out.hex"), "w") as out:
        for dec in decodes:
            meta.write(f"{len(dec.cmds)} {len(dec.lits)} {len(dec.out)}\n")
            for lit_len, match_len, offset, last in dec.cmds:
                word = (last << 39) | (offset << 23) | (match_len << 7) | lit_len
                cmds.write(f"{word:010x}\n")
            lits.write("".join(f"{b:02x}\n" for b in dec.lits))
            out.write("".join(f"{b:02x}\n" for b in dec.out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["geometric", "alternating", "groups", "directed", "random",
                                         "offsets", "clustered", "aliasing", "short", "repeat", "nearby",
                                         "ahead", "bank0", "store", "defeat", "lapped",
                                         "far", "restart", "split", "write_wait", "lap"])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--size", type=int, default=150000)
    parser.add_argument("--count", type=int, default=12)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.case == "geometric":
        decodes = workload_geometric(rng, args.size)
    elif args.case == "alternating":
        decodes = workload_alternating(rng, args.size)
    elif args.case == "groups":
        decodes = workload_groups(rng, args.size)
    elif args.case == "directed":
        decodes = workload_directed(rng)
    elif args.case == "offsets":
        decodes = workload_offsets(rng, 4096)
    elif args.case == "clustered":
        decodes = workload_clustered(rng, 16384, 4)
    elif args.case == "short":
        decodes = workload_short(rng, 2048)
    elif args.case == "repeat":
        decodes = workload_repeat(rng, 3000)
    elif args.case == "nearby":
        decodes = workload_nearby(rng, 4096)
    elif args.case == "aliasing":
        decodes = workload_aliasing(rng)
    elif args.case == "ahead":
        decodes = workload_ahead(rng)
    elif args.case == "bank0":
        decodes = workload_bank0(rng)
    elif args.case == "defeat":
        decodes = workload_defeat(rng, 128)
    elif args.case == "store":
        decodes = workload_store(rng)
    elif args.case == "lapped":
        decodes = workload_lapped(rng)
    elif args.case == "far":
        decodes = workload_far(rng)
    elif args.case == "restart":
        decodes = workload_restart(rng)
    elif args.case == "split":
        decodes = workload_split(rng)
    elif args.case == "write_wait":
        decodes = workload_write_wait(rng)
    elif args.case == "lap":
        decodes = workload_lap(rng)
    else:
        decodes = workload_random(rng, args.count)
    write_case(args.folder, decodes)


if __name__ == "__main__":
    main()
