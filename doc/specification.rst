Specification
=============

``lz4_append_engine`` lets a backup storage controller append to an existing
LZ4 stream. It decodes the stream's last blocks into a 64 KB history window,
rehashes that history into a hash table, and then finds matches for new data
against the window. Each match candidate goes to the sequence encoder, which
sits in the notch of the block's L-shaped outline. One core clock runs the
datapath at 1.1 GHz in ASAP7, and configuration and counters are reached over
APB on a separate 100 MHz clock.

The block is hardened flat as one level, so its flat timing is its sign-off
timing. Its ports, registers and the exact
results of a run are given in the interface document, and this document
describes how the engine produces them.

Operation
---------

A run is started by one APB command and has three phases.

#. Decode. Compressed blocks arrive on the ``cmp_`` stream. The token parser
   splits them into sequences and retires up to two sequences a cycle. The
   copy engine writes the literal runs and copies the matches into the window,
   up to 32 output bytes a cycle.
#. Rehash. The hash lanes read the decoded history and insert every third
   position into the hash table, as LZ4's dictionary load does.
#. Match. New data arrives on the ``new_`` stream and is appended to the
   window. Each position is looked up, the bucket's valid ways are verified one
   a cycle, and each candidate goes out on the ``cand_`` link. The looked-up
   position is then inserted.

Decode throughput must reach 16 output bytes a cycle when tokens average 8
bytes or more. A sequence then averages 16 bytes, so the engine must retire
one sequence a cycle on average and more at peak, because long tokens take
more than one cycle. The parser therefore retires two sequences a cycle where
they fit in its byte window, and the copy engine assembles up to two sequences
and 32 bytes into one output chunk a cycle. A stream whose sequences average
*L* < 16 bytes is outside this requirement, and the engine gives it at most
2\ *L* bytes a cycle, because the parser and the copy engine each take at most
two sequences a cycle.

Clocks, resets and modes
------------------------

==============  ==========  ==========  =========================================
clock           ``func``    ``shift``   domain
==============  ==========  ==========  =========================================
``core_clk``    0.909 ns    10 ns       everything but the APB slave
``apb_clk``     10 ns       10 ns       APB slave and its half of the crossing
==============  ==========  ==========  =========================================

The clocks are asynchronous. Each reset passes a ``reset_sync`` of two plain
flip-flops in its own domain, and every other flip-flop has a synchronous reset
or none, because ASAP7's scan flip-flops have no asynchronous reset. Both edges
of the reset are synchronized, so ``cmp_tready``, ``new_tready`` and
``cand_valid``, which are gated by the synchronized reset, change only on
``core_clk`` edges. Gating by the synchronized reset itself is needed because a
synchronously reset flip-flop would still hold a ready high in the first reset
cycle. The reset lengths and what each reset alone does are given in the
interface document.

The APB slave reaches the core's registers by a four-phase request and
acknowledge handshake. The request, address and write data cross from the APB
domain and are held stable while the request is high. The acknowledge and read
data cross back and are held stable while the acknowledge is high. Only the
request and acknowledge pass synchronizers. The raw ``core_rst_n`` also passes a
synchronizer into the APB domain, so that the APB slave can answer accesses
with ``apb_pslverr`` while the core is in reset and withdraw a pending request.

==========  ==============  ============  ==============================
mode        ``scan_mode``   ``scan_en``   clocks
==========  ==============  ============  ==============================
``func``    0               0             as above
``shift``   1               1             both at 10 ns
==========  ==============  ============  ==============================

Scan is full scan with eight chains, and chains do not mix clock domains. Clock
gates are the kit's ICG cells behind the ``clock_gate`` wrapper, with the test
enable driven from ``scan_en``. SRAM enables are held off while ``scan_mode``
is high.

Memories
--------

============  ======================  =====  ======================================================
memory        macro                   count  organization
============  ======================  =====  ======================================================
window        ``fakeram7_256x256``    8      2,048 rows of 32 bytes. Row *r* is in bank *r* mod 8 at
                                             line *r* / 8, so byte position *p* maps to bank
                                             *p*\ [7:5], line *p*\ [15:8] and byte *p*\ [4:0].
hash table    ``fakeregfile_128x64``  2      256 buckets of four 16-bit ways. Bucket bit 0 selects
                                             the bank and bits 7 to 1 the row. Way *w* is bits
                                             16\ *w* + 15 to 16\ *w*.
============  ======================  =====  ======================================================

Each macro sits behind a wrapper (``window_bank``, ``hash_bank``). The window
macro has no byte mask, so rows are always written whole. An insert writes
one way with the bit mask. The way is chosen by a 2-bit round-robin pointer
per bucket, kept in flip-flops with a valid bit per way, so the table is
cleared in one cycle when a rehash starts.

Both macros read synchronously: the address is taken at a clock edge and the
data is valid after it. The window read data is registered in the bank group
before it travels to the datapath, so a window read has a latency of two
cycles.

Units
-----

========================  ====================================================================
module                    job
========================  ====================================================================
``lz4_append_engine``     top: reset synchronizers, window port ownership by phase, reset
                          gating of the stream and link handshakes
``token_parser``          block size words, tokens, extended lengths, literals and offsets,
                          up to two sequences and 32 literal bytes a cycle; format errors and
                          drains of ``cmp_``
``copy_engine``           literal and match copies, up to two sequences and 32 output bytes a
                          cycle, shared and read-ahead row pairs, forwarding of bytes not yet
                          in the SRAMs, the ring of row writes, and the final partial-row merge
``history_window``        the eight ``window_bank`` instances, two row-pair read ports and one
                          row write port, the per-group read muxes and read registers
``rehash_unit``           ``HASH_LANES`` ``hash_lane`` instances, the bank-conflict grant and
                          the insert path
``hash_lane``             word extraction and the pipelined multiplicative hash of one position
``hash_table``            the two ``hash_bank`` instances, valid bits and round-robin pointers,
                          the insert and lookup ports, and the hold of a lookup whose bucket
                          has an insert pending
``match_finder``          new-data input and buffer, appends to the window, lookups, way
                          verification, candidate link, insert after lookup, ``new_`` drain
``engine_control``        phase sequencing, commands, status, error codes and counters
``apb_slave``             APB protocol, APB-domain registers and the APB half of the crossing
``apb_bridge``            the core half of the crossing
``reset_sync``            two-stage reset synchronizer
``sync_cell``             two-stage synchronizer for a level
``clock_gate``            wrapper for the kit's ICG cell
``window_bank``           wrapper for one ``fakeram7_256x256``
``hash_bank``             wrapper for one ``fakeregfile_128x64``
========================  ====================================================================

Each unit interface below is a set of signals in ``core_clk`` unless stated.
``rst`` is the synchronized core reset, active high.

History window
~~~~~~~~~~~~~~

The window has two read ports and one write port. Read port *k* takes
``rd_en[k]`` and ``rd_row[k]`` (11 bits), and reads rows *r* and *r* + 1
(modulo 2,048), which always lie in one even and one odd bank.
``rd_data[k]`` (512 bits) is valid two cycles later: bytes 0 to 31 are row
*r* and bytes 32 to 63 row *r* + 1, so byte *b* is window position 32\ *r* +
*b*. The write port takes ``wr_en``, ``wr_row`` and ``wr_data`` (256 bits) and
writes at the end of the cycle. A read issued in the cycle after a write sees
it.

The active ports of one cycle must use distinct banks. The clients guarantee
this, and the window checks it with an assertion. In the decode phase the copy
engine owns all three ports, in the rehash phase the rehash unit owns read
port 0, and in the match phase the match finder owns read port 0 and the
write port. The top selects the owner by phase.

Token parser
~~~~~~~~~~~~

The parser turns the ``cmp_`` stream into copy commands and literal bytes.
Beats pass a two-beat input buffer into a 64-byte ring of compressed bytes. A
scan walks the ring one step a cycle, an extractor packs the step's literal
bytes and command fields from a 42-byte window copied at the scan's head, and a
commit stage checks offsets against the decoded byte count before the literal
and command queues take them. The ring takes a beat while it holds 47 bytes or
fewer, judged on its fill at the start of the cycle, and ``cmp_tready`` is
registered and high while the input buffer has room for one more beat.

Every ring position *p* is decoded as if a token stood there (the predecode),
and the results are registered and used one cycle later. This is safe because
the bytes between head and tail never change and the tail only advances.

=====================  ==============================================================
field                  meaning for the sequence whose token is at *p*
=====================  ==============================================================
*L*\ (*p*)             literal count, up to 269 with one extension byte
literal end(*p*)       ring position after the header and *L*\ (*p*) literals
whole(*p*)             at most 32 literals and at most one extension byte per length,
                       and the whole sequence lies in the ring (this cycle's beat
                       included) and in its block; its end position is given too
open(*p*)              token and extension byte lie in the ring and in the block, and
                       the extension byte is not 255
=====================  ==============================================================

The predecode reads the ring as it stands, so a token that comes with the last
beat is seen one cycle later. The sequence at the head is therefore also
decoded from the bytes at the head, and an open there does not wait for the
predecode.

The block limit given to the predecode reaches at most 127 bytes past the head,
so that a sequence lying more than 64 bytes past the previous cycle's head is
still judged against its block. In the cycle that takes a size word the
predecode is given the new block's limit, so the block's first token can be
taken in the next cycle.

The scan's literal budget in a cycle is *B* = min(32, *F* - 32), where *F* is
the free space of the literal queue counted in the cycle before. The 32 bytes
that the step of that cycle may take are left out, so the budget comes from a
register and never overstates the room. A step is built from these units, where
*n* is the number of literals left in the run being taken and the held bytes
are literal bytes already in the literal queue that wait for their command:

=======  ================================  ====================================  ================
unit     takes                             when                                  commands
=======  ================================  ====================================  ================
whole    one sequence                      whole(*p*), *L* within the budget,    one
                                           match extension byte not 255
open     the header and *k* literal bytes  open(*p*) and not whole               none, the *k*
                                                                                 bytes are held
close    the *n* literals, the offset and  *n* <= 32, all of it in the ring and  one, with the
         the match extension byte          before the block's end, the run does  held bytes
                                           not end the block, extension byte
                                           not 255
chunk    min(*n*, 32, fill) literal bytes  no close is possible                  see below
=======  ================================  ====================================  ================

An open takes *k* = min(*L*, budget, bytes in the ring after the header, bytes
in the block after the header). The scan prepares these limits for both header
lengths from its registers, so the decoded header only picks one. A whole
sequence at the head comes from the predecode, and an open at the head from the
bytes at the head.

In the token mode a cycle takes a whole or open sequence at the head and, after
a whole one, a second whole sequence. In the literal mode (*n* literals left)
and the offset mode (*n* = 0, the run taken and held) a cycle takes a close and
then a whole or open sequence, or else one chunk. The second unit's budget is
*B* less the first unit's literals, so a cycle takes at most 32 literal bytes
and pushes at most two commands. The second unit starts at most 35 bytes (after
a close, 32 + 2 + 1) or 37 bytes (after a whole sequence, 2 + 32 + 3) past the
head, and two whole sequences with two-byte headers end at most 42 bytes past
it, inside the window. The second unit after a whole sequence and the one after
a close are found by separate selects on the predecode, so that the close's
select, whose position is the head plus *n* + 2 or *n* + 3, does not wait for
the select at the head.

An open leaves the scan in the literal mode with *n* = *L* - *k*. A chunk that
does not end its run is pushed at once as a literal-only command with the held
bytes. The chunk that ends the run is held for the match, or, when the run ends
the block, pushed as the block's last command. An open holds at most 32 bytes
and a chunk adds at most 32, so a held count, and a command, carry at most 64
literal bytes. An open at the head with *k* = *L* whose run ends exactly at the
block's end also ends the block in that cycle. The last bytes of a block are
taken only once the byte after them is in the ring or the packet has ended,
because the packet's last command must carry ``cmd_last``.

Every unit stays inside its block. An open takes no byte past the block's end,
and in the literal mode a run whose *n* remaining literals exceed the bytes
left in the block is a block overrun (code 3), found in the first step after
the open or the header (the adding step of a counted length), before any chunk
of it is taken. The bytes that the
open held then never get a command, so no byte of the next block is decoded and
nothing is pushed after the error.

For example, take sequences of 33 literals and an 8-byte match, 37 compressed
bytes each. With enough bytes in the ring, one cycle opens a sequence (2-byte
header, 32 literals held). The next cycle closes it (1 literal and 2 offset
bytes, command (33, 8)) and opens the next one (header and 31 literals). Each
cycle thus takes 32 literal bytes and the fields of one sequence, about 37
bytes, and in practice the scan waits for the input, which brings 16. It then
opens with the literals that have arrived and closes when the rest is in.

A size word is read from the ring at the head, so it does not wait for the
window copy. The size word of a stored block also takes min(size, 28, fill - 4)
data bytes in the same cycle, and each later cycle takes min(block bytes left,
32, fill) bytes as one literal-only command. The size word of a compressed
block takes a step of its own. It does not also open the block's first
sequence, because decoding the size word and the token behind it in one step
would make the step loop too long.

Everything else takes the general path, one field a cycle: a literal length
whose first extension byte is 255, a match extension that continues, a token or
size word that does not fit its block, and every format error. Token and
extension bytes are read from the ring at the head, so no field waits for the
window copy. Extension bytes are taken up to and including the first one below
255, so the taken bytes are a run of 255s and at most one last byte, and their
sum is 255 times the run plus that byte. A token whose first extension byte is
255 takes itself and up to 15 extension bytes in one step. Where the bytes end
within the first four, which covers literal lengths up to 1,034, it adds their
sum at once. Otherwise it counts the 255s past the fourth, further extension
bytes are taken up to 16 a step and only counted, and one more step then adds
255 times the count and the last byte from registers, which keeps the multiply
out of the step loop. That adding step also takes the run's first literal
chunk, since a step that takes nothing there would cost an input bubble. A
literal length of 65,536 (257 extension bytes) thus takes the header step, 16
counting steps and the adding step, 18 steps for 258 bytes and the run's first
chunk.
Match extension bytes of a match that goes on are taken one a step, because
such a match gives 255 output bytes for each of them. Errors are found in
stream order, as the interface document requires. When the second of two whole
sequences in a step has a match that goes on past an extension byte of 255,
its command is held back for the general path, and the sequence goes to the
commit stage as a check-only entry in the same step, so that its offset is
checked before any error in the extension bytes that follow.

The extractor finds the first unit's literal bytes 0 (close, chunk), 1 or 2
(whole, open) or 4 (stored data behind its size word) bytes into the window.
The second unit's literal bytes start 3 to 5 bytes after the first unit's
literals end (2 offset bytes, 0 or 1 match extension byte, 1 or 2 header
bytes), so output byte *j* of the second run is window byte *j* + 3 to *j* + 7
as the first run starts 0 to 2 bytes in. The packing therefore needs a 4-way
and a 5-way select for each byte.

The literal queue holds 256 bytes, of which at most 255 are used so that
``lit_count`` fits 8 bits. The scan counts a byte from its step until the copy
engine's pop is applied. That loop is eight cycles (scan, extract, queue write,
command shown, copy inbox, copy head, plan, pop), so at 16 bytes a cycle about
128 bytes are in flight, and an open holds up to 32 more for its command, about
160 in all. That leaves 95 bytes free, more than the 64 that a full budget of
32 needs with the step in flight left out. The command queue holds ten
commands, and the scan steps while at most eight are held or in flight.

Token parser to copy engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser delivers a command queue and a literal byte queue.

======================  ==========  =================================================================
signal                  direction   meaning
======================  ==========  =================================================================
``cmd_count[1:0]``      to copy     commands at the head of the queue, 0 to 2 shown
``cmd_lit_len[k]``      to copy     literal bytes of command *k* (7 bits, at most 64)
``cmd_match_len[k]``    to copy     match bytes of command *k* (16 bits, 0 for none)
``cmd_offset[k]``       to copy     match offset of command *k* (16 bits, 1 to 65,535)
``cmd_last[k]``         to copy     command *k* is the last of the decode
``cmd_pop[1:0]``        from copy   commands taken this cycle, at most ``cmd_count``
``lit_data[255:0]``     to copy     the 32 oldest literal bytes, byte 0 first
``lit_count[7:0]``      to copy     literal bytes held, 0 to 255
``lit_pop[5:0]``        from copy   literal bytes taken this cycle, at most 32 and at most ``lit_count``
======================  ==========  =================================================================

The parser pushes a command only after all its literal bytes are in the
literal queue, so the copy engine never waits for literals of a command it
has. A literal run is split into literal-only commands as the scan takes it,
and a stored block into one literal-only command for each step, so where a
run or block is cut depends on the ring's fill. A match longer than 65,535
bytes is split into several commands with the same offset. The decode's last command has ``cmd_last`` set.
If the packet ends with nothing left to copy, the parser pushes an empty last
command. The parser checks every format error itself, because it sees all
lengths and offsets and counts the decoded bytes, and on an error it pushes
no further command. ``dec_abort`` from the engine control then clears both
queues and the copy engine.

Copy engine
~~~~~~~~~~~

The copy engine keeps the output position *q*, starting at 0 when the decode
starts. Each cycle it plans one output chunk of up to 32 bytes from the head
commands: the rest of the head command (A) and, where it fits, the next one
(B). Literal bytes come from the literal queue. Match bytes come from the
window through row-pair reads, a read-ahead buffer or a store of the source
bytes of short matches when the SRAM holds them, and otherwise from the ring
of rows not yet written, the partial row and the previous chunk. An offset below 32 repeats the last *d* bytes, which may lie
in the chunk being assembled. Full rows are written through the ring, and at the end of the decode the last partial row is
merged with the SRAM row (read, merge, write) before ``copy_done``.

The copy engine reports ``out_bytes`` (6 bits), the bytes produced in each
cycle, and pulses ``copy_done`` once the last command is written. It ends
decodes of any length, including none.

==========  ===========  ==================================================================
stage       cycle        work
==========  ===========  ==================================================================
plan        *P*          cut the chunk, choose row sources and banks, read ahead, write
request     *P* + 1      row-pair reads and the row write reach the banks
control     *P* + 2      rows of each window matched to the halves of their row pair; the
                         position of each chunk byte in its match modulo the offset
arrival     *P* + 3      read data arrives; each window lane takes its byte from a row
                         pair, a store entry, the ring or the partial row; the
                         read-ahead buffer and the source store load; the source of
                         each chunk byte is chosen
assembly    *P* + 4      previous chunk forwarded, windows rotated, each chunk byte takes
                         its source, partial row and ring updated, ``out_bytes``
==========  ===========  ==================================================================

=====================  ===================================  ==============================================
structure              size                                 contents
=====================  ===================================  ==============================================
inbox                  2 commands                           commands taken from the parser this cycle
command queue          4 commands                           commands after A, each with its first output
                                                            position, source position, bank masks and
                                                            source-store tag
intake queue           10 commands                          commands after the command queue, with the same
                                                            fields but the entry mask, a source-store tag
                                                            and a registered test that their source rows
                                                            are written
read-ahead buffer      four entries, each a row pair (512   row pairs read for later commands
                       bits), a 13-bit row tag and a valid
                       bit
source store           10 entries, each 8 bytes and a busy  the source bytes of one short match each, read
                       bit                                  ahead for commands of the intake queue
entry masks            4 bits for A and for each queued     the valid or stale entries whose pair holds the
                       command                              rows of that command
ring                   8 rows of 32 bytes                   completed rows from assembly until written
partial row            32 bytes                             the row being filled
=====================  ===================================  ==============================================

Chunk cut
^^^^^^^^^

With A's literal bytes *l* and its remaining length *n* (literals and match),
the planner cuts the chunk as follows.

#. *l* >= 32: 32 literal bytes of A.
#. *n* > 32: 32 bytes of A.
#. Otherwise all *n* bytes of A, then B's literals as far as they fit. B's
   match starts in this chunk when all its literals fit with room left, it
   reads no byte that A repeats at another offset, and a row source for it is
   found under the bank rules below. It then takes as many match bytes as
   fit. Otherwise B's match waits and B becomes A in the next chunk.

B has *l*\ :sub:`B` literals and a match of *m*\ :sub:`B` bytes at offset
*d*\ :sub:`B`. Its last match byte sits at *q* + *n* + *l*\ :sub:`B` +
*m*\ :sub:`B` - 1 and reads from *d*\ :sub:`B` bytes before that, so B reads
a byte of this chunk exactly when *d*\ :sub:`B` < 32 and *n* + *l*\ :sub:`B` +
*m*\ :sub:`B` - 1 >= *d*\ :sub:`B`. The test takes B's whole match, also the
part that falls in later chunks, so that it does not depend on how many match
bytes fit. With an offset of 32 or more no byte of the chunk can be read.

A repeats bytes of the chunk when its offset *d* is below 32 and its last
match byte in the chunk lies *d* or more bytes after the chunk start. Such a
B waits only when A does so at an offset other than B's. For example (1, 4)
and (1, 4) at offset 7 give *n* = 5 and 5 + 1 + 4 - 1 = 9 >= 7, so B reads
the chunk, and A's last match byte at chunk byte 4 lies before byte 7, so A
repeats nothing and B's match starts. The same pair at offset 3 has A repeat
its own literal at chunk byte 4, and B starts because its offset is A's. A
(1, 4) at offset 3 followed by a (1, 4) at offset 5 makes B wait.

A chunk therefore holds at most two commands.

Byte sources
^^^^^^^^^^^^

Every chunk byte is a literal, a window byte of A, a window byte of B or
unused. A window byte is one that lies before the chunk, and A's window
bytes take chunk positions below A's match end and B's the positions above,
so a chunk position names both the byte and its window. A match byte at
chunk byte *j* with offset *d* repeats byte *j* - *d*. When that lies in the
chunk and is itself a byte of the same match, it is followed back by *d*
again, which gives the closed form below for a match that starts at chunk
byte *e*, with *r* = (*j* - *e*) mod *d* and *t* = *e* - *d* + *r*.

- *t* < 0: window byte *e* + *r* of the match.
- *t* >= 0: chunk byte *t*, which lies before the match. For A it is one of
  A's literals. For B it is a literal, a window byte of A, or a byte that A
  repeats, which happens only when both offsets are equal and then takes
  A's source for *j*.

With an offset of 32 or more, match byte *j* is window byte *j*. The lane
control finds *r* for both matches in the control stage (a table of *u* mod
*d* for *u* from 0 to 31, shifted up by *e*), and *t* and the source in the
arrival stage, each a register stage on its own. The assembly stage then
selects, for chunk byte *j*, one of the 2(*j* + 1) literals and window bytes
at positions 0 to *j*, and rotates the chunk into lanes.

For example, (1, 4) and (1, 4) at offset 3, with literals ``x`` and ``y``,
start a chunk after the bytes ``a b c``. A's match at chunk bytes 1 to 4
gives ``b c x b`` (window bytes 1 and 2, literal 0, window byte 1). B's
literal ``y`` is chunk byte 5, and its match at chunk bytes 6 to 9 reads
bytes 3, 4, 5 and 3 again, which gives ``x b y x``.

Row sources
^^^^^^^^^^^

Each match of a chunk reads a 32-byte window that starts at *q* minus its
offset, so chunk byte *j* of a match is window byte *j*. Window bytes in rows
written before the plan come from a row pair, rows *r* and *r* + 1 (one even
and one odd bank). Bytes of rows not yet written come from the ring or the
partial row, and bytes of the previous chunk from its assembly lanes.

The rows that a match needs in a chunk run from the row of its source *s* to
the row of its last byte in the chunk. For A that byte is *s* + *k* - 1, with
*k* its match bytes in the chunk (or *d* for a repeat). For B it is the lesser
of *s* + min(*m*, 32) - 1 and *w* + 31, with *m* its match length and *w* its
window start, so a long B that fills the chunk needs only the rows up to the
window's last byte. A match needs one row or two adjacent rows.

=====================  ========================  ===========================================  ================
row source             row pair                  allowed when                                 banks used
=====================  ========================  ===========================================  ================
source store           none                      the command holds a store entry              none
read-ahead buffer      tag *t*, *t* + 1          the command's mask names a valid entry       none
A's read (B only)      A's chosen pair           A reads this cycle and holds B's rows        none
own read, low          *s*, *s* + 1              always                                       two
own read, high         *s* - 1, *s*              the match needs row *s* only                 two
=====================  ========================  ===========================================  ================

A reads on port 0 and B on port 1. When B takes A's pair, its window is built
from port 0's read data at the arrival stage, and port 1 stays free.

Bank rules
^^^^^^^^^^

The planner takes, for A and for B, the first row source in the order of the
table that gives a combination in which no bank is used twice. A takes its low
pair before its high pair, and B's choice is made for A's chosen pair.

The ready row write is added when its bank stays free, and B's match goes
before the write: when B fits only without the write, the write waits. When
more than eight rows are pending the write is forced. It then goes, A takes a
pair free of its bank or no chunk is planned in this cycle, and B's match
joins only with a combination that also leaves the write's bank free. With no
B match to place, the write goes when A can avoid its bank, and A then takes
its high pair if it must.

Read-ahead
^^^^^^^^^^

The read-ahead buffer holds four row pairs read for commands that are still
in the queue. A pair with tag *t* holds a command's rows when the command's
source row is *t*, or *t* + 1 when its first 32 match bytes lie in that row
and its offset is 32 or more. A and every queued command carry an entry mask
with a bit for each entry that holds its rows. A takes its pair from the
buffer when its mask names a valid entry, and B when the mask of the first
queued command does. Where a mask names two valid entries, the lower one is
used. A's mask has a second part for entries that hold A's row as the second
row of their pair, which the plan uses only when A's bytes in the chunk lie
in that row.

The masks are formed by comparing row tags and are registered, so the plan
compares no tag of an older entry. The compares are made at these points:

- every cycle for the commands in the inbox, whose masks go with them into
  the queue,
- in the cycle after a read-ahead, the new tag against A's row and the rows of
  the queued commands, and the command it was read for is marked whether or
  not its row matches. The tag is forwarded to these compares and to the
  plan in that cycle, so that plan already finds the new pair,
- when A's source moves on after a chunk (the next 32 bytes of a long match,
  or the rest of a B whose match started), A's or B's row and the next row
  against the tags, for the part of A's mask that holds the new row as first
  row and the part that holds it as second row.

A command keeps its mask when it becomes A, including when B waits.

In each plan other than the final partial-row merge, a read port that carries
no read for the chunk may read ahead for a candidate. The candidates are the
queued commands after those of the chunk, in queue order: the second to the
fourth when A ends in the chunk, and the first to the fourth when A goes on.
A candidate with its source in row *s* qualifies when all of the following
hold.

- It has a match, holds no store entry, its mask names no valid entry, and
  row *s* + 1 is written. A row is written when its write was issued in an
  earlier cycle.
- A and every queued command ahead of it have less than 4,096 bytes left.
  Rows are compared modulo 8,192, so a command queued behind long matches
  could otherwise name a row a whole 256 KB lap ahead, which the compare
  takes as written. With this test its source lies less than 16 KB ahead of
  the output. The unit testbench's ``lapped`` case (long matches and then
  commands at short offsets 140 KB on) read such a row early and gave wrong
  bytes before the test was added.
- One of its pairs uses no bank of A's low or high pair (when A reads the
  SRAM) and not the bank of the ready row write. The pairs are the low pair
  *s*, *s* + 1, and the high pair *s* - 1, *s* when its first 32 match bytes
  lie in row *s*. The low pair is taken when both fit.
- An entry is free. An entry is free when no mask that a later plan may use
  names it, valid or not: those of the queued commands and of the inbox,
  A's unless A ends in the chunk, and the compares for A's or B's moved
  source. A load therefore never has to clear a mask bit.

Port 0 reads ahead when A reads nothing from the SRAM. It takes the first
qualifying candidate whose pair also avoids B's low and high pairs when B
would read a pair of its own, and it takes the lowest free entry. Port 1 reads
ahead when it carries no read for B. It takes the first qualifying candidate
other than port 0's whose pair also avoids the banks of port 0's read-ahead,
and the lowest free entry that port 0 did not take. These tests use both of
A's and B's pairs rather than the chosen ones, so that they stay off the
planner's longest path. Only the final enable of port 1 waits for B's choice.

The valid bit is set with the tag in the plan cycle, and the entry's data is
loaded from its port at the arrival stage three cycles later. Every later
plan therefore finds the new pair. A plan that used the entry before it was
taken again reads the old data at its own arrival stage, which is the cycle of
the load at the latest. Both rows were written when they were read, and an
SRAM row changes only when the row 2,048 rows later is written. The valid bit
is therefore cleared when the write of row *t* + 2,048 or *t* + 2,049 is
issued, whichever comes first after the plan, and a clear made before the
data load still holds. A high pair can be read after the write of row
*t* + 2,048, when its command's source lies almost 64 KB back, and the clear at
*t* + 2,049 covers that case. All valid bits are cleared by ``dec_start`` and
``dec_abort``.

For example, take a chunk whose A, a (1, 4) found in entry 2, ends in it and
whose B, found in entry 3, starts its match. The queue holds two further
commands found in entries 0 and 1, and a fourth command with an empty mask.
Only entry 2 is free. A reads nothing, so port 0 reads ahead the fourth queued
command into entry 2 if one of its pairs avoids the ready write. B takes its
rows from the buffer, so port 1 is free as well, but no entry is left for it.

Intake queue and source store
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The read-ahead buffer reaches only the four queued commands. Streams whose
short matches read many lines of one bank need reads for commands further
back to be made during the long matches between them (see Read-ahead depth
below), and a row pair of 64 bytes for each of them costs too much.
A short match needs only its own few source bytes, so we keep a copy of those
bytes alone for each command read ahead that far.

The intake queue holds up to 10 commands behind the command queue. The command
queue takes up to two commands a cycle, first from the intake queue and then
from the inbox, as its registered room allows. The inbox moves as a whole,
and what the command queue leaves of it goes to the intake queue. The inbox
moves only when that remainder fits in the intake queue after this cycle's
shift, and the parser is popped (``cmd_pop``) only in a cycle in which the
inbox is empty or moves, so the intake queue never overflows and no command
is dropped. A command therefore reaches A or the command queue as early as
before whenever the intake queue is empty. The intake queue fills mostly
while the command queue is full, but because the room is registered, the
inbox can also go to the intake queue in the cycle after a chunk has taken
two commands, while two slots of the command queue are free. The command
queue takes commands from the intake queue again in the next cycle, but where
every chunk takes two commands it can hold only two for a stretch, and the
read-ahead then sees only those. The shifts depend on registers
alone, so ``cmd_pop`` still depends on flip-flops and ``cmd_count`` only.

A command's entry mask is formed by the compares at the inbox or, when it
comes from the intake queue, by the same compares made in the cycle in which
it moves. Only the first two commands of the intake queue can move in a
cycle, so only they are compared, and only their masks count when the free
entries of the read-ahead buffer are found. An entry that one of them names
is therefore never loaded with another tag before the command has moved. The
tag of a read-ahead reaches these compares in the cycle after its plan. A
command that moved in the plan's own cycle is in the command queue by then,
where the compare of the cycle after a read-ahead marks it.

The source store has 10 entries of 8 bytes, each with a busy bit. An entry
read for a command with its source at *s* holds the window bytes *s* to *s* +
7, and window byte *p* is kept as byte *p* mod 8 of the entry. For example,
with *s* = 1,000 (byte 8 of its row) the entry holds bytes 1,000 to 1,007 in
order, and with *s* = 1,005 it holds 1,008 to 1,012 as its bytes 0 to 4 and
1,005 to 1,007 as its bytes 5 to 7. A command of the intake queue is a store
candidate when all of the following hold.

- Its match has 1 to 8 bytes and its offset is 32 or more. This is decided at
  the inbox and kept with the command.
- It holds no store entry, and it does not move to the command queue in this
  cycle.
- Its source rows are in the SRAM: row *s* + 1 lies 1 to 2,046 rows behind the
  next row to be written.
- No command ahead of it (A, the command queue and the intake queue before it)
  has 4,096 bytes or more left.
- One of its pairs uses no bank of B's low or high pair when B would read a
  pair of its own, and not the bank of the ready row write. The pairs are the
  low pair *s*, *s* + 1, and the high pair *s* - 1, *s* when its match lies in
  row *s* alone. The low pair is taken when both fit.
- An entry is not busy.

The first four tests come from registers. The row and length tests are
registered themselves, so a command that has just entered the intake queue
waits one cycle for them. The row test is modular, because positions and rows
wrap at 256 KB, so a command queued behind long matches can name a row of the
next lap that the test would take as written. The length test rules this out:
with at most 20 commands ahead, each with less than 4,096 bytes left, a source
lies less than 82 KB ahead of the output, and a row that the test takes as
written would have to lie 192 KB or more ahead.

Port 0 reads for the store when A reads nothing from the SRAM, neither port
reads ahead into the buffer in this plan (no queued command passes port 0's
or port 1's own tests above), and the plan is not the final partial-row
merge. Port 1 can read ahead for a queued command that port 0 could not take
because of B's banks, so the store read also waits for port 1's candidates,
and port 1's choice stays as it was. A store read and a read-ahead on port 1
therefore never meet in one plan, and port 1 needs no test against the
store's banks. The store takes
the first candidate in queue order and the lowest entry that is not busy. In
the plan cycle it sets the entry's busy bit and gives the command the entry's
number, which the command keeps as it shifts. At the arrival stage the entry
loads the eight bytes from *s* on from port 0's data, with the high half of a
high pair as row *s*. Bytes that a high pair does not reach are loaded with
other data and never used. Port 1 never reads for the store.

A command that holds an entry keeps it through the command queue, as A and as
B. Its row source is then the store, ahead of every other source in the table
of Row sources, and it uses no bank. A queued command that holds an entry is
no candidate for the read-ahead buffer. At the arrival stage each window lane
*j* of a stored match takes byte *j* mod 8 of the entry where its bytes lie in
the SRAM, so the lanes need no shift and take the bytes as they take a row
pair. When B's match goes on in the next chunk as A, the command keeps the
entry, and its source moves on as for any other match. Because a byte's place
in the entry depends only on its window position, this holds also when A's
remaining bytes start in row *s* + 1, and the lanes need no second-row case.
For example, a B of (1, 8) with *s*\ [4:0] = 28 that takes 4 match bytes goes
on as A at *s* + 4, which is byte 0 of row *s* + 1, and its four bytes are
entry bytes 0 to 3, where the load put them.

The busy bit is cleared by the plan that completes the command's match, as A
or as B, and one plan can clear two entries. An entry is read at the arrival
stage and loaded by the register write that ends an arrival stage. With the
last use planned at *P*, the earliest reload is planned at *P* + 1 and loads
at the end of *P* + 4, while the last use reads the entry at *P* + 3, so the
last use reads the old bytes with one cycle to spare. An entry needs no clear
on row writes, unlike the read-ahead buffer, because a window byte never
changes once written. The SRAM row *r* that holds the source is written again
only as row *r* + 2,048, which starts at most 30 bytes before the command's
first match byte (with the largest offset, 65,535) and ends after it, so it is
written after the command's own match. Row *r* + 1, which the entry takes when
*s*\ [4:0] is 25 or more, is written again later still. The read for the store
is made before the command's match is planned. ``dec_start`` and ``dec_abort``
clear every busy bit and drop the store loads still in flight, and the
commands that named entries are discarded with the queues.

Read-ahead depth
^^^^^^^^^^^^^^^^

The depth comes from the stream of groups of 31 (1, 4) sequences whose sources
lie on 31 distinct lines of bank 0, each group followed by a (1, 380) at
offset 8 (design review R4-6). A group gives 536 output bytes, so at 16 bytes
a cycle it may take 33.5 cycles. Bank 0 serves its 31 reads and about 2.1 of
its 16.8 row writes, 33.1 accesses, so it must be busy in almost every cycle
of the group. The long match repeats bytes of its own chunks, reads no SRAM
row and takes 12 chunks. In them bank 0 carries the group's row writes and the
read-aheads of the four queued commands, one a cycle, so only about six store
reads fit there. The other store reads are made in the short part, in chunks
whose A and B both take their bytes from the buffer or the store, which leaves
port 0 free for one read. The reads therefore need to reach only a few
commands beyond the four queued ones at any time.

The testbench measures this. In the unit testbench's copy of both streams, at
most nine store entries are busy at once, with 16 entries and with 10. The
top testbench gives the figures below for intake queues and stores of 16, 12
and 10 (cells from synthesis). Ten gives the same throughput as 16 within
0.04 bytes a cycle for 8% fewer cells, so the RTL has a depth of 10.

=========================  =======  =======  =======
intake queue and store     16       12       10
=========================  =======  =======  =======
23-group stream            16.23    16.29    16.27
31-group stream            16.12    16.10    16.09
bank-defeat stream         15.72    15.72    15.72
synthesized cells          145,874  139,129  134,137
=========================  =======  =======  =======

The high pair matters here: every short match of these streams lies in one
row of bank 0, and with the low pair alone the store read waits whenever the
ready row write is on bank 1. The two group streams then decode at 15.76 and
15.67 bytes a cycle with a depth of 16.

The store serves streams of short literal runs. Commands in the intake queue
keep their literals in the literal queue, which the parser stops filling near
223 bytes, so the intake queue fills only behind commands of a few literals
each, such as the groups above.

Row writes and the ring
^^^^^^^^^^^^^^^^^^^^^^^

Completed rows are written in row order. Row *n* is stored in ring slot *n*
mod 8 at the assembly stage, and its write goes from the assembly lanes when
no older row waits, or from its slot otherwise, in a cycle in which its bank is
free of the plan's reads. A row is pending from the plan that completes it
until its write. A plan forwards bytes of unwritten rows at its arrival stage,
three cycles later, so at most eight rows planned two or more cycles earlier
may be unwritten. The planner therefore forces the oldest write when more
than eight rows are pending, and plans no chunk when, after this cycle's
write, more than eight rows would be pending, or eight with none ready in the
next cycle.

We need eight slots for long matches. At 32 bytes a cycle four rows are on
their way from plan to assembly and count as pending, so four slots left room
for one waiting row. A long match reads a new pair every cycle, and when the
pending write's bank is in that pair it stays there for two cycles. With four
slots the write was forced and A waited, and the same phase returned for every
row of the match. With eight slots the write waits the two cycles and the
match goes on.

Examples
^^^^^^^^

Fifteen (1, 4) sequences and one (1, 180) at a constant offset of 296. A chunk
at *q* = 1,000 holds A = (1, 4) with its match at 1,001 to 1,004, read from 705
to 708, and B = (1, 4) with its match at 1,006 to 1,009, read from 710 to 713.
A reads rows 22 and 23, and B's rows (22) lie inside, so B takes A's pair. At
any constant offset of 64 or more B's source starts 5 bytes after A's, and its
bytes end at most 8 bytes after A's source, which always lies in A's low pair.
With a (1, 180) as B the chunk takes window bytes 6 to 31, which also lie in
A's low pair. So every pair of (1, 4) sequences shares one read at every byte
alignment, and a group of 256 bytes takes 13 chunks, about 19.7 bytes a cycle.

The same group with each offset drawn from 256*k* + 32 to 256*k* + 64 (*k* from
1 to 7). All sources lie one or two rows behind *q* modulo eight rows, so about
half of the pairs of (1, 4) sequences read different lines of one bank, and
without the buffer B's match waits. During the chunks of the (1, 180) A reads
rows several banks away from the next group's sources, and port 1 reads ahead
the four queued (1, 4) sequences, one a cycle. The first chunks of the next
group then take both matches from the buffer, which leaves both ports free to
read ahead the following commands. Later in the group A's own read usually
covers the banks of the next sources, so few read-aheads are made there. The
sources of one group often share rows, though, because the row part of each
offset is a multiple of eight rows and *q* moves about a third of a row a
chunk, and the compares at the queue find those rows in the buffer. In the
testbench's offsets run each pair read ahead serves about two matches. With
the buffer alone the group gave 17.82 bytes a cycle at 256*k* + 32 to 64 and
17.35 at 256*k* + 32 to 40. The (1, 4) sequences are also store candidates,
and with the source store both give 19.19.

The same group at a constant offset of 1 to 31. Every byte of it repeats
bytes of the chunk or of the chunk before, so no SRAM row is read. Each chunk
holds two (1, 4) sequences, and the (1, 180) fills the chunk of the fifteenth
(1, 4) and five more, so the group again takes 13 chunks for 256 bytes. The
testbench gives 19.69 to 19.80 bytes a cycle at offsets 1 to 31.

Short chunks that remain
^^^^^^^^^^^^^^^^^^^^^^^^

================================================  ==================================  =================================
cause                                             effect                              typical stream
================================================  ==================================  =================================
two commands a chunk                              the chunk ends after B              sequences of under 16 bytes
B reaches bytes that A repeats at another offset  B's match moves to the next chunk   mixed offsets below 32
B's rows on another line of a bank of A's pair,   B's match moves to the next chunk   sources clustered on one bank
not in the buffer
forced write meets both of A's pairs              no chunk in this cycle              eight rows pending
eight rows pending and none ready next cycle      no chunk in this cycle              (not seen in the bench streams)
================================================  ==================================  =================================

Two commands a chunk means that a stream of sequences averaging *L* output
bytes gets at most 2*L* bytes a cycle, 16 at *L* = 8, and only when every chunk
holds two of them.

A B that reaches bytes which A repeats at another offset would need a second
repeat behind the first in the assembly stage, so it waits. Constant offsets
and offsets of 32 or more never meet this case.

Streams bound by one bank
^^^^^^^^^^^^^^^^^^^^^^^^^

Every window bank serves one read or one write a cycle. A match source byte
that lies 512 bytes or more behind the byte it produces is no longer in the
ring, the partial row or the previous chunk, so the engine obtains it only by
reading its line from the SRAM, in the chunk itself or earlier into the
read-ahead buffer or the source store. For a section of *N* output bytes cut
into spans of 512 bytes from its first output byte (the last span shorter),
let *W*\ :sub:`b` be the number of rows of bank *b* in which the section
writes any byte, and *R*\ :sub:`b` the number of distinct
lines of bank *b* that hold such source bytes, counted in each span and added
over the spans. A design that holds no line from one span to the next takes
at least max\ :sub:`b` (*W*\ :sub:`b` + *R*\ :sub:`b`) cycles. A section is
bank-bound when max\ :sub:`b` (*W*\ :sub:`b` + *R*\ :sub:`b`) > *N* / 16, that
is when one bank needs more than one access for every 16 output bytes. Every
stream whose sequences average 16 bytes or more and that is not bank-bound is
held to 16. A bank-bound section is held to its own bound from above, derived
for the stream and this design as below, and to the design's own figure
below.

The stream built to defeat the banks starts with a 60 KB stored block and
then repeats 128 groups of 31 (1, 4) sequences and one (1, 356) at an offset
of 1 to 16. A group gives 512 output bytes from 130 compressed bytes (31 times
4, and 6 for the long sequence with its two extension bytes, 255 and 82). It
writes 16 rows, two of them in bank 0. Each (1, 4) reads 4 bytes inside one
line of bank 0 that lies 1 KB to 60,000 bytes behind the group. The lead-in
is long enough that about 230 lines of bank 0 lie in that range from the first
group on, and each (1, 4) draws its line at random from the eight of them that
were used longest ago. A line therefore comes back only after at least
*D* = 230 sequences, the figure that the generator finds for this stream and
gives in the case's steps. A group then needs 31 reads and 2 writes of bank
0, 33 cycles.

A line can serve a second match without a second read only when the engine
holds it between the two uses. A source store entry cannot, because it is
loaded for one command and freed by that command's last plan. A's pair serves
B of the same chunk only, and two sequences that share a chunk never share a
line. That leaves the four entries of the read-ahead buffer, and each of them
holds at most one line of bank 0, because a row pair spans two banks. An entry
that serves a line again must have held it without a reload since the line's
previous use, at least *D* sequences earlier, so each entry saves at most one
read in every *D* sequences. From the first (1, 4) to the last the section
spans 32 x 128 - 2 = 4,094 sequences, so the buffer saves at most
4 x floor(4,094 / 230) = 68 reads. Reads made during the lead-in, before the
first group is planned, are still held in the buffer or the store when the
group starts, so at most 4 + 16 = 20 of them serve the groups.

``DEC_CYCLES`` therefore spans at least the lead-in's 3,840 input beats less
one, then 33 cycles a group, less the two last row writes, which may follow
the last byte, and less the 88 reads that the engine can save:
3,839 + 4,224 - 2 - 68 - 20 = 7,973 cycles for 126,976 bytes, or 15.926
bytes a cycle. The testbench holds the section to this bound from above, and
to 512 / 44 = 11.6 bytes a cycle from below, over the whole section. The
generator forms both allowances from ``AHEAD_ENTRIES`` and ``STORE_ENTRIES``,
which it keeps in step with the RTL.

The spacing of the lines matters. An earlier form of this stream followed a
9 KB lead-in and kept a line away only from the 30 sequences after it, so a
line could come back 32 sequences later, at the start of the next group.
Once the store made most of the reads, the buffer's entries were reloaded
less often and sometimes still held such a line, and the unit testbench's
copy of that stream made 3,949 reads of bank 0 for 3,968 uses. The top
testbench measured 15.609 bytes a cycle against that stream's bound of 15.584,
which assumed that every use costs a read. With about 230 lines in turn the
buffer would have to keep an entry through seven groups, and it does not: the
design takes 8,076 cycles on the section (15.72 bytes a cycle), 15 more than
the 8,061 of a design that saves no read at all. The bound keeps the
allowances all the same, because they follow from the structures and not from
the schedule.

During the long match, which reads no SRAM row, port 0 reads ahead the four
queued (1, 4) sequences and then reads the sources of the intake queue's
commands into the store, and bank 0 also carries the group's two row writes.
In the short part each chunk whose A and B take their bytes from the buffer or
the store leaves port 0 free for one more store read, so bank 0 stays busy
through most of the group.

The same bank limit kept streams below 16 that are not bank-bound before the
store was added, and the ``offsets`` run holds two of them to 16. Groups of 23
(1, 4) sequences with their sources on 23 distinct lines of bank 0 and one
(1, 284) at offset 8 need about 368 accesses of bank 0 for 6,000 output bytes,
fewer than the 375 of the bank bound. The run's 100 such groups after an 8 KB
stored lead-in decode at 16.27 bytes a cycle against a bank bound of 19.4.
Groups of 31 (1, 4) sequences on 31 lines of bank 0 and one (1, 380) at offset
8, close to the largest group that the bank rule still holds to 16 (design
review R4-6), decode at 16.09 bytes a cycle against a bank bound of 21.9 in
60 groups after a 12 KB lead-in. With the read-ahead buffer alone they decoded
at 14.14 and 14.01. Commands in the intake queue keep their literals in the
literal queue, so a group whose short sequences carry longer literal runs
fills that queue before the intake queue, and the store then loads little.
The run's third such section keeps the 31-line group's length and bank 0
reads but gives each short sequence 8 literals, 31 (8, 4) and one (1, 163).
It decodes at 16.20 bytes a cycle (r = 1.34, held to 16, bank bound 21.9),
with the four read-ahead entries carrying most of the reads.

Rehash unit and hash table
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rh_start`` comes with ``rh_end_pos`` (16 bits) and ``rh_hist_len`` (17 bits,
0 to 65,536). Each round the unit reads one row pair that holds the next
``HASH_LANES`` positions (3 apart, so 3 x 7 + 4 = 25 bytes at most), each lane
hashes one word, and the grant takes one insert per hash bank each cycle in
lane order. All lanes hold until the round's last insert is written. The grant
and the stall settle in one cycle. ``rh_done`` pulses in the cycle of the last
insert, or one cycle after ``rh_start`` when there is none.

The hash table takes up to two inserts a cycle, slot *k* for bank *k*
(``ins_valid[k]``, ``ins_bucket[k]`` with bit 0 equal to *k*,
``ins_pos[k]``), and one lookup (``lk_valid``, ``lk_bucket``). An insert updates the valid bits and pointer in the cycle it is presented
and is written to the SRAM in the next, so ``lk_ready`` is low while an insert
to the same bucket is presented in this cycle or was presented in the last.
A lookup is taken when ``lk_valid`` and ``lk_ready`` are both high. Its result
(``lk_result_valid``, four ways and four valid bits, with 0 in the position of
an empty way) comes two cycles later and holds every insert presented before
the lookup was taken. ``ht_clear`` and the core reset clear every valid bit
and pointer.

Match finder
~~~~~~~~~~~~

``mf_start`` comes with ``mf_start_pos`` (16 bits, *E*). The match finder first
reads the row that holds *E* into its row accumulator when *E* is not a
multiple of 32, so that the history bytes of that row are kept. It takes
``new_`` beats into a new-data buffer and writes each completed row to the
window. A row is written only while its end lies at most 64 bytes ahead of the
oldest unfinished lookup. The bytes of the beat that completes a row and lie
beyond it wait in the buffer, and ``new_tready`` falls when the buffer is
full. This bounds the lead by written rows, so a history that does not end on
a beat boundary cannot stall. At ``new_tlast`` the last partial row is merged
and written.

A lookup at *p* starts once the window holds every byte up to *p* + 31 (or up
to the end of the packet), so verification never needs forwarding. It hashes
the word at *p*, reads the bucket, verifies one way a cycle with a row-pair
read of the candidate's bytes against the new bytes in the buffer, and
presents the records in order. The insert of *p* is presented to the hash
table in the cycle after its bucket read, so the next lookup of that bucket
waits at most a cycle or two.

A lookup takes, without back-pressure: word and hash 2 cycles, bucket read 2,
window read 2 and its alignment 1, compare 2, output 1. The first record is
presented 8 cycles after the bucket read is issued and each further way one
cycle later, so four ways are presented at 8 to 11 cycles, within the limit
of 12.

Engine control and APB
~~~~~~~~~~~~~~~~~~~~~~

The engine control holds ``CTRL``, ``STATUS`` and the counters. It starts the
phases in turn (``dec_start``, ``rh_start`` with ``ht_clear``, ``mf_start``),
selects the window's owner, and ends a run on ``copy_done`` and
``mf_done``, or on a decode error with ``dec_abort``. The APB bridge presents
one register access at a time as ``reg_req`` with ``reg_write``, ``reg_addr``
(10-bit word address), ``reg_wdata`` and ``reg_strb``, and takes
``reg_rdata`` in the same cycle.

Budgets
-------

Decode throughput
   With one sequence a cycle and 16-byte copy paths, alternating (4 literals,
   4-byte match) and (4 literals, 20-byte match) sequences give 10.7 bytes a
   cycle, and geometric lengths averaging 8 bytes give about 14. Fifteen
   sequences of 1 literal and a 4-byte match followed by one of 1 literal and a
   180-byte match give 13.5 even at two sequences a cycle if one match copies
   only 16 bytes a cycle. With two sequences a cycle, two window reads, and up
   to 32 bytes of one match a cycle, the first case gives 16 bytes a cycle, the
   second about 22 after bank conflicts, and the third 19.7 when B shares A's
   read or the read-ahead buffer (13 chunks for 256 bytes, see Copy engine). The parser
   consumes about 11 compressed bytes a sequence (token, 8 literals, 2 offset
   bytes), so the 16-byte input allows about 1.4 sequences a cycle. Streams of
   long literal runs and stored blocks are held by the input itself, as the
   next section derives.

Rehash
   A full 64 KB window holds 21,845 inserts. With two hash banks a round of
   eight inserts takes max(*k*, 8 - *k*) cycles for *k* inserts to one bank,
   5.1 on average, so a full rehash takes about 13,900 cycles with eight lanes
   and 15,000 with four. The limit is 18,000.

Lookup latency
   At most 12 cycles from the bucket read to each candidate, derived above.

Size
   The requirements estimate the block at about 50,000 placed cells, a figure
   made before any synthesis. Trial synthesis with ``HASH_LANES`` at 4, the end
   of its range nearest that estimate, gave 89,525 cells (15,914 registers), and
   the routed block of the first freeze held 104,559, of which about 5,800 were
   hold delay cells. The parser and the copy engine take about twice the logic
   that the estimate allowed them. The planned size is therefore corrected to
   about 90,000 synthesized and 100,000 placed cells. Nothing was added or cut
   to move the count, and the floorplan check reports placed cells against the
   corrected plan. The decode changes after the first freeze (a 256-byte literal
   queue and wider steps in the parser, the ring, read-ahead and byte-source
   stages of the copy engine) then took synthesis to 115,781 cells and
   placement to 128,886, and the four-entry read-ahead to 124,709 and
   145,441, which the outline was sized again for. The source store with its
   intake queue of 16 took synthesis to 145,874 cells (24,244 registers,
   42,549 um2 of cell area), against 124,709 (21,383 registers, 39,874 um2)
   without it, and a depth of 10 to 134,137 cells (23,205 registers,
   41,209 um2), which the design takes. Synthesis now builds register paths
   5% shorter than the clock (see Timing), which gives 134,919 cells
   (41,328 um2), and placement 155,720 at 53.6% over the L of the
   412.8 x 275.2 um outline, so the outline was sized again (see Floorplan).
   The frozen RTL, with the read-ahead's length test, synthesizes to 134,371
   cells (23,205 registers, 41,267 um2).

Timing
   At the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup
   uncertainty, a cycle leaves about 0.84 ns register to register, and about
   0.72 ns of logic and wire after a scan flip-flop's clock-to-output (up to
   94 ps) and setup. The SRAM's 218 ps access carries a 10% derate because its
   view is typical only, so the window read is registered in the bank group.
   The parser's step loop and the 32-bit hash multiply are pipelined to
   0.72 ns. In the step loop the head selects the predecode at the head and
   the bytes at the head, the close's position is the head plus a sum of
   registers, and each second unit has its own select. Limits are prepared
   for both header lengths from registers, so a decoded byte meets only a
   compare and a short add before the next head. An extension step picks its
   next head one-hot from prepared sums of the head, the multiply of counted
   extension bytes waits for a step of its own, the literal budget is a
   register, and the upper bits of the literal count take the carry of the
   low ones.
   The copy planner closes one loop a cycle: the chunk cut from
   A's remaining length, the row sources and banks of A and B, the write, the
   pending-row count and the read-ahead entries. Its inputs are registers, the
   queued commands carry their source positions, bank masks and read-ahead
   entry masks from intake, and the bank choice works on one-hot masks of
   eight banks, so the loop is a few levels of compare and select behind the
   18-bit position adders. With the four-entry read-ahead, its longest paths
   end at port 1's read row, whose select waits for B's bank choice, about
   8 ps outside the required time after placement, which the repairs after the
   clock tree close. The assembly stage forwards the previous chunk,
   rotates the windows, selects each chunk byte from up to 64 literals and
   window bytes and rotates the chunk into lanes. Its selects come from
   registers, because the source of every chunk byte is worked out in the two
   stages before it, and its endpoints end 31 ps or more inside the required
   time after placement. Figures that rest on the SRAM views are estimates.

   The source store keeps its candidate tests off the planner's loop. Each
   intake slot registers whether its command fits the store, whether its
   source rows are written and whether every command ahead of it has less than
   4,096 bytes left, so the candidate select sees one bit a slot, and only the
   bank test against port 0's busy banks is made in the plan cycle. The last
   of these tests guards against aliasing. Positions and rows wrap at 256 KB,
   so the modular row test takes a row of the next lap as written when a
   short command is queued behind a long match, and the store would load the
   old bytes of that row. It is needed because the store, unlike the
   read-ahead buffer, is not cleared by row writes. The unit testbench's
   aliasing case returned old bytes (row 8,254) before the guard was added.

   Synthesis estimates the layout, and where that estimate leaves a path just
   inside the clock it may build the path from slow cells. The source
   store's netlist at first placed 276 ps short before the repair, on a
   parser path (``head`` to ``head``) through a ripple of four full adders
   with a 171 ps sum output, and the repair gave up on it. Synthesis
   therefore keeps a derate of 5% on paths between registers, beyond the 5%
   OCV of the constraints. The same RTL then placed 228 ps short before the
   repair and 14 ps inside the required time after it. The frozen RTL, with
   the read-ahead's length test, placed 7.5 ps outside the required time
   after the repair, and the repairs after the clock tree and the ECO after
   routing brought it to within 0.3 ps by the flow's own extraction.

Decode throughput
-----------------

The compressed input brings at most one full beat, 16 bytes, a cycle. For a
stream or a section of one, let *r* be its output bytes over its compressed
bytes, counting every compressed byte (size words, tokens, extension bytes,
literals, offsets and stored bytes). It can then decode at most 16\ *r* output
bytes a cycle, and the engine must decode min(16, 16\ *r*). Where 16\ *r* is
above 16, the output rate is measured against 16. At 16 or below, the parser
must take one beat in every cycle, and the measure is the number of input
bubbles: cycles from the first beat taken to the beat with ``cmp_tlast``, both
included, in which ``cmp_tvalid`` is high and ``cmp_tready`` is low.

The parser's own limit is far above the input on these streams. A step takes
32 literal bytes with the fields around them, so sequences of 15 or more
literals go at 34 to 40 compressed bytes a step and stored blocks at 32. At the
input rate the ring holds about one beat and the input buffer one more. The
ring takes a beat while it holds 47 bytes or fewer, so two steps in a row that
take almost nothing are absorbed, and the third one costs a bubble. The input
buffer's second beat gives no lasting slack, because the ring takes at most
one beat a cycle, so once filled it stays filled. Steps that take almost
nothing happen at block boundaries, and inside a block at most two in a row,
before a literal length of 1,035 or more.

Input bubbles
~~~~~~~~~~~~~

=====================  ================  =====================================================
cause                  bubbles at most   reason
=====================  ================  =====================================================
stored block           1 per block       the size word takes a step of its own, with at most
                                         28 of the block's bytes
compressed block       2 per block       the block's last sequence, which has no offset, ends
                                         the block in a step that takes nothing after it;
                                         the size word takes a step of its own; a first
                                         sequence with 255 as its first extension byte takes
                                         a further step for its header and up to 15
                                         extension bytes
=====================  ================  =====================================================

A packet adds none. The count starts at the first beat taken, and for the
first few cycles the ring and the input buffer have room for every beat.

A bubble of a block is seen only when the block is shorter than about two
beats or follows such blocks, because a longer block lets the scan catch up at
32 bytes a step. For example, a stored block of 1 to 28 bytes takes one step
for 5 to 32 bytes, and a run of blocks under 12 bytes loses up to one cycle a
block. A compressed block holding one literal-only sequence of *L* < 28 bytes
takes two steps (size word, then the sequence) for *L* + 5 bytes. A block that starts with a run of 4,096
literals or more takes its size word, its token with 15 extension bytes, the
remaining extension bytes 16 a step, which is the input rate, and the adding
step, which also takes the run's first chunk, so it costs at most the two
bubbles listed. Inside a block, a sequence of 1,035 literals or more takes the
close of the sequence before it, its header and any further extension bytes
16 a step, of which at most two steps take almost nothing, and then its adding
step with the run's first chunk. Blocks of a kilobyte or more of
stored data or of sequences show none.

Matches of 274 or more bytes take their extension bytes one a step, but they
give *r* well above 1, so they are not listed.

Stage margins
   Every setup repair before routing works on an estimate, and the slack it
   leaves moves by the time sign-off times the extracted layout. We measure
   that drift per endpoint as sign-off's slack minus the stage's own slack,
   over the endpoints within 50 ps of the stage's worst slack (``make
   drift``). At placement the register, SRAM and clock-gate clock pins take
   the arrivals of the routed tree, so that skew which the tree builds on
   purpose does not count as drift. A stage's setup margin is the 10th
   percentile of its drift, negated and rounded up to 1 ps, and 0 where that
   percentile is positive. The repair then leaves nine near-critical
   endpoints in ten with positive slack at sign-off on its own, and the next
   stage's repair sees the tenth again. The tail is almost all one
   structure, the copy assembler's write-data registers, which lose up to
   44 ps between the estimate and sign-off. Margins from the minimum would be
   29 to 45 ps, 3 to 5% of the period, on every path. With these
   margins sign-off kept +26.5 ps of setup at SS (the run record
   stage-margins).

   Hold is repaired only once the tree exists, so its margin comes from the
   drift after the tree and at global route alone. Their 10th percentile is
   -1.0 and -0.9 ps, so the hold margin must be at least 6 ps + 1 ps = 7 ps
   for the block to keep its 6 ps allowance at FF.

   The drift below was measured on the layout built with the fitted RC table
   and no margins (sign-off +24.0 ps of setup at SS, +9.0 ps of hold at FF),
   in ps. For hold the margin column is the drift's share alone, before the
   6 ps allowance.

   ============  ======  ==========  ======  ======  ======  ======  ======
   stage         check   endpoints   median  P10     P5      min     margin
   ============  ======  ==========  ======  ======  ======  ======  ======
   placement     setup   721         +14.3   -5.9    -11.2   -31.8   6
   clock tree    setup   471         +5.5    -20.4   -28.7   -44.3   21
   global route  setup   1,251       +7.7    -3.5    -7.3    -28.5   4
   clock tree    hold    28,718      +0.4    -1.0    -1.9    -41.8   1
   global route  hold    28,673      +0.2    -0.9    -1.6    -18.0   1
   ============  ======  ==========  ======  ======  ======  ======  ======

Hold
   Sign-off must show at least 6 ps of hold slack at FF, beyond the 8 ps of
   hold uncertainty. The block keeps it for integration, because flat timing
   at a top level has read a block's hold 4 to 6 ps worse than the block
   alone on this kit. The flow repairs hold to 14 ps at the clock tree and at
   global route. With 10 ps the routed flow read 5.7 ps and sign-off 2.3 ps,
   so about 8 ps is lost on the way to sign-off.

Floorplan
---------

The outline is a bounding box *W* by *H* at 3:2 with its upper-right quarter
removed for the sequence encoder. Utilization is measured as cell area after
the placement repair, with taps and macros, over the L-shaped core of the
outline under test, and the outline is kept while that lies between 51.5% and
52.5%. It was first fixed at 382.8 by 255.2 um, where the first frozen netlist
placed at 51.8%. The decode changes after that freeze (see RTL freeze) placed
at 57.8% on it, so ``scripts/derive_outline.py`` sized the outline again at
3:2 for 52%, to 403.2 um by 268.8 um. The four-entry read-ahead then placed
at 54.4% on that outline (standard cells 20,270 um2, taps 235 um2 and the
macros 22,906 um2 over an L core of 79,752 um2), and the outline was sized
again in the same way, to 412.8 um by 275.2 um. The source store then placed
at 53.6% there (standard cells 21,702 um2, taps 243 um2), and the outline was
sized again: 418.8 um by 279.2 um, with the notch from x = 209.4 um and y =
139.6 um. The bounding box covers 116,929 um2 and the core inside the L (1.1
to 1.3 um in from every edge, on the site and row grid) 86,121 um2, which the
script expects to fill to 52.1%. The placement of the RTL frozen at ec676b3
measures 52.39% on it. The macros are eight window macros
of 33.25 by 84 um and two hash macros of 8.36 by 33.6 um. Sign-off counts the bounding
box for ``die_area_um2`` and ``utilisation_pct``, so our floorplan check
measures utilization over the L-shaped core, and fails a placed layout outside
51.5% to 52.5%. The locked die-area goal still
holds the first outline's 97,691 um2.

The notch is kept free of rows, cells and wires on every layer, either as a
rectilinear die or as placement and routing blockages, and the hand-off LEF is
an L so that the encoder and the candidate wiring can use the notch.

Each window macro has its pins on one long edge in M4 and blocks M1 to M4, so
signals may cross it in M5 to M7. Orientations are R0 and MY only, so that the
pin edges stay vertical. Macros that stand side by side or stacked keep a gap
of 0.48 um, so that a wire on a pin next to the shared edge keeps its spacing
from the neighbour. The hash macro's view leaves a 0.1 um strip along its pin
edge unobstructed on M4, where its supply rails start 0.024 um from the pins, so
the layout uses a copy of the view that obstructs M4 from the pin edge, as the
window macro's view does.

==================  ============================  ===============================================
region              place                         contents
==================  ============================  ===============================================
even banks 0 2 4 6  left leg, flush north         two columns of two macros facing a 40 um
                                                  channel (west column MY, east column R0), with
                                                  the even-row read muxes and registers in it
odd banks 1 3 5 7   bottom band, flush south      two facing pairs, each around a 40 um channel,
                    and east                      with the odd-row read muxes above them
datapath            inner corner of the L         copy engine, match verification and the rehash
                                                  window reads, between the two bank groups
input logic         south-west                    stream input registers, token parser, new-data
                                                  buffer, APB and scan logic
hash table          west of the notch             the two hash macros with pins facing the logic,
                                                  the rehash lanes and lookups, next to the
                                                  candidate link
==================  ============================  ===============================================

A row-pair read always takes one even and one odd row, so each read port
takes exactly one bank of each group. The 2,048 bits at the macros become 512
bits out of each group (256 for each read port), and 1,024 bits reach the
datapath. The 256-bit write bus runs from the corner to both groups.

Both streams enter on the west edge below the even group. APB, scan, clocks
and resets are on the south edge west of the odd group, and the candidate link
is split over the notch's two inner edges. The power grid has M1 rails, straps
on the lower layers over and between the macros, and an M8 and M9 mesh that
carries power only and holds the block's supply pins. The M7 strap pairs stand
every 10.8 um with their offset taken from the hash macros' west edge, so that
a VDD and a VSS strap cross both hash macros, which draw the most current for
their area: with the pairs at a fixed offset, the nearest VDD strap stood
1.56 um west of them on this outline and the drop at the upper bank was 2.60%. Signals use M1 to M7.
The core clock enters on the south edge, and one balanced tree reaches the
flip-flops. Each SRAM clock pin has a branch of its own (two or three buffers,
the last one beside the macro), tapped from the tree where its arrival brings
the pin 0 to 30 ps ahead of the mean arrival of the registers that drive the
macro's inputs. The macros ask for 50 ps of hold, so an SRAM clocked after its
input registers needs delay cells on every address and write-data pin, and
its read paths start late.

RTL freeze
----------

The RTL was first frozen at commit 27fca70. It was reopened because the
decode sections of the testbench showed literal-heavy, stored and
constant-offset streams below 16 bytes a cycle, and frozen again at commit
6897de0. It was reopened once more for the bank 0 group streams of design
review R4-5 and R4-6, and for two token parser defects found at the ports, and
it is frozen now at commit ec676b3, which holds the changes below. From a freeze on, an RTL change
needs a reason from a report, a review or a failing test, and the change is
listed here with its reason and commit.

==========================================  ===================================================
change                                      reason
==========================================  ===================================================
token parser: open and close steps, size    the decode sections of the testbench: literal-heavy
words read at the head, stored data with    and stored streams decoded at 8 to 9 bytes a cycle
its size word, literal queue of 256 bytes,  (sequences of 33 literals and an 8-byte match at
literal chunks pushed as they are taken     9.1, stored blocks at 8.0), below the 16-byte input
copy engine: the second sequence takes its  the same sections: fifteen (1, 4) and one (1, 180)
bytes from the first one's row pair when    decoded at 12.2 to 15.0 bytes a cycle at constant
they lie in it, a ring of eight unwritten   offsets and at 14.6 with offsets drawn from
rows, and a read-ahead buffer of one row    256\ *k* + 32 to 256\ *k* + 64, against 16
pair for a later command
copy engine: a read-ahead buffer of four    the same group with offsets drawn from
row pairs, filled on both idle ports, with  256\ *k* + 32 to 256\ *k* + 40 decoded at 15.6
entry masks formed outside the plan cycle   bytes a cycle, because the one-pair read-ahead
                                            seldom found its target's banks free
copy engine: an intake queue of ten         groups of 23 and of 31 (1, 4) sequences on lines
commands and a source store of ten 8-byte   of bank 0 with a long match at offset 8 decoded
entries, read on port 0 for short matches   at 14.14 and 14.01 bytes a cycle, against 16
copy engine: a read-ahead waits while a     the unit testbench's ``lapped`` case gave wrong
command ahead has 4,096 bytes or more left  bytes (design review SS-18)
copy engine: each port reads its store      the equivalence check of the placed netlist with
entry as an AND-OR over the ten entries,    the RTL gave no answer in 1,800 s: an indexed read
so that entry numbers 10 to 15 read zero    of the ten entries by a 4-bit number gives x in
                                            the RTL past the tenth, where the netlist gives
                                            some value, and the check cannot settle that
                                            without first proving such numbers unreachable
token parser: a second sequence whose       an offset error in such a sequence was reported as
match goes on past an extension byte of     a block overrun or a packet end when its extension
255 goes to the commit stage as a           ran past the block or the packet (``STATUS`` 0x78
check-only entry in the step that reads it  where code 1 was due)
token parser: the header step of a long     literal lengths of 1,035 or more cost two input
literal length reads up to 15 extension     bubbles in every such sequence, not only at a
bytes, and the adding step takes the        block's start (15 to 21 for a block of twelve
run's first chunk                           sequences of 1,035 to 2,000 literals)
==========================================  ===================================================

The parser change is commit ef6446a. The copy engine's shared row pairs, ring
and read-ahead are commit 2a8756a, and its repeats of bytes of the same chunk
are commit 446cd10, because the fifteen (1, 4) and one (1, 180) group still
decoded at 12.2 to 16.0 bytes a cycle at offsets 1 to 9. The four-entry
read-ahead is commit 6897de0, and it lifts the 256\ *k* + 32 to 40 group to
17.3 bytes a cycle. The intake queue and source store are commit d2bda28, and
they lift the two bank 0 group streams to 16.27 and 16.09 bytes a cycle. The
read-ahead's length test is commit 89d667e, and the store's AND-OR read is
commit cb7df46, which changes no value that the planner can select (it selects
only entries 0 to 9). The parser's check-only entry and adding step are
commit dd9fdef, its longer header step is commit fef62f7, and commit ec676b3
takes the adding step's chunk off the low six bits of the sum, because the
layout of fef62f7 placed 205 ps outside the required time on the path from the
head through the full sum. The synthesis derate of commit
23210ec and the outline of commit 6b854f9 go with the store (see Budgets and
Floorplan).

Verification
------------

A Python reference model of decode, rehash and match finding gives the
testbench its expected candidate records and counter values. The top-level
testbench is self-checking and drives only the ports. Its runs are listed in
the design review table against the cases they cover, and the workload run
measures ``decode_bytes_per_cycle``, ``rehash_cycles`` and
``lookup_latency_cycles`` and gives the activity for power. Each unit also
has a short bench of its own under ``tests/unit``.
