Interface
=========

This document gives what is seen at the ports and registers of
``lz4_append_engine``, fully enough to write a testbench and a reference model
from. Window positions, hash buckets and candidate records are defined here
too, because they appear in the candidate records at the ports.

Clocks and resets
-----------------

======================  =====  ===================================================
port                    dir    description
======================  =====  ===================================================
``core_clk``            in     core clock, 0.909 ns (1.1 GHz); 10 ns in scan shift
``core_rst_n``          in     core reset, active low, asynchronous to both clocks
``apb_clk``             in     APB clock, 10 ns, asynchronous to ``core_clk``
``apb_rst_n``           in     APB reset, active low, asynchronous to both clocks
======================  =====  ===================================================

Each reset input passes a two-stage synchronizer of plain flip-flops in its own
domain, on both edges, and the synchronized reset is synchronous everywhere
behind it. Both clocks must run while a reset is asserted.

Core reset alone
   The internal core reset rises two or three ``core_clk`` cycles after
   ``core_rst_n`` falls and falls two or three cycles after it rises. While it
   is asserted ``cmp_tready``, ``new_tready`` and ``cand_valid`` are low, and
   they change only on ``core_clk`` edges. A run in progress is abandoned, and
   every counter, status bit and pointer of the core returns to its reset value.
   The window and hash SRAM contents are not cleared, but nothing reads them
   before a new run writes them. A ``cmp_`` or ``new_`` packet in progress is
   lost: the engine takes the next beat it accepts as the start of a packet, so
   the controller restarts its DMA channels with the engine, or issues
   ``DRAIN_CMP`` and ``DRAIN_NEW`` first. APB-domain registers (``ID``,
   ``SCRATCH``) keep their values.

APB reset alone
   The APB slave returns to idle within three ``apb_clk`` cycles of
   ``apb_rst_n`` falling. A core-register access in progress is abandoned: a
   write in progress may or may not reach its register. ``SCRATCH`` returns to
   zero. The core run, its counters and its streams continue unaffected.

Minimum reset lengths
   ``core_rst_n`` must stay low for at least 40 ns, and ``apb_rst_n`` for at
   least 40 ns. The core reset must be seen by the APB side, whose synchronizer
   takes up to three ``apb_clk`` cycles, so that a pending core-register access
   is ended and its request is withdrawn before the core leaves reset. One more
   ``apb_clk`` cycle covers the phase between the clocks, which gives four
   ``apb_clk`` periods, or 40 ns (44 ``core_clk`` cycles). Inside the core, two
   synchronizer cycles and one reset cycle clear every pipeline and handshake,
   because every register behind the synchronizer is reset synchronously. The
   APB reset needs three ``apb_clk`` cycles to clear the APB slave and one more
   for the phase, again 40 ns. The core side of the register handshake returns
   to idle by itself once the request falls, so the APB reset does not need to
   be seen by the core.

Each port accepts no transfer while the logic behind it is in reset. A transfer
offered in the first cycle after a reset ends waits until the port's ready
rises and then completes normally.

Compressed stream (``cmp_``)
----------------------------

=====================  =====  ==============================================
port                   dir    description
=====================  =====  ==============================================
``cmp_tdata[127:0]``   in     byte *i* is ``cmp_tdata[8i+7:8i]``
``cmp_tkeep[15:0]``    in     byte enables, see below
``cmp_tlast``          in     last beat of a packet
``cmp_tvalid``         in     beat offered
``cmp_tready``         out    beat accepted when both are high
=====================  =====  ==============================================

The number of bytes in a beat is the number of leading ones of ``cmp_tkeep``,
counted from bit 0. Bits above the first zero are ignored. A beat may carry
from 0 to 16 bytes, and null beats are allowed anywhere in a packet.

``cmp_tready`` is high only while the decode phase is taking a packet or a drain
is running. A packet is a sequence of LZ4 blocks, as in the LZ4 frame format
without the frame header:

- a 4-byte little-endian block size word, whose bit 31 marks a stored
  (uncompressed) block and whose bits 30 to 0 give the number of block bytes
  that follow,
- the block bytes: a stored block's bytes are copied to the output as they are,
  and a compressed block's bytes are LZ4 sequences.

A sequence is a token byte, extended literal length bytes when the token's high
nibble is 15, the literal bytes, a 2-byte little-endian offset, and extended
match length bytes when the token's low nibble is 15. The match length is the
low nibble plus 4, plus the extended bytes. An extended length adds bytes until
one is not 255, each adding its value. The last sequence of a block ends after
its literals, at the end of the block, and has no offset. A block of size zero
is allowed and produces nothing. The packet must end (``cmp_tlast``) exactly at
the end of a block. A packet may also hold no block (one null beat with
``cmp_tlast``), which decodes nothing (*D* = 0) without an error, and the run
goes on to its other phases.

A match copies ``length`` bytes starting ``offset`` bytes back from the current
output position, one byte at a time in effect, so an offset below the length
repeats the last ``offset`` bytes.

Decode format errors
   Decoding stops at the first error, ``STATUS.ERROR`` is set with the code,
   and the run ends without rehash or match phases. The bytes of the failed
   packet that were already written to the window are undefined for later
   runs. If ``cmp_tlast`` has not yet been accepted, the engine then discards
   beats up to and including ``cmp_tlast`` (``STATUS.DRAIN_CMP`` is high
   meanwhile), so the DMA never stalls inside a packet. If the ``cmp_tlast``
   beat has already been accepted, no beat is discarded.

====  ===============================  =====================================================
code  name                             condition
====  ===============================  =====================================================
1     zero offset                      a sequence's offset is 0
2     offset beyond history            the offset exceeds the number of bytes decoded in this
                                       run before the match
3     block overrun                    a token, extended length, literal run or offset reaches
                                       past the block's end
4     packet ends inside a block       ``cmp_tlast`` arrives before the end of a block or of a
                                       block size word
====  ===============================  =====================================================

Code 2 is checked against the count of bytes decoded in this run, which
saturates at 65,536, so the largest legal offset is 65,535.

The fields of a block are checked in stream order, and the first error found
is reported. A field that would reach past the block's end gives code 3 even
when the packet also ends there, and an offset is checked as soon as its two
bytes are read, before any extended match length that follows. A block whose
last sequence carries an offset is a block overrun (code 3), because the
token that must follow lies past the block's end.

New-data stream (``new_``)
--------------------------

The same signals and byte rules as the compressed stream, with the prefix
``new_``. ``new_tready`` is high only in the match phase while the engine has
room, and during a ``DRAIN_NEW``. One packet (up to ``new_tlast``) is taken per
run. Its bytes are appended to the window from the position after the last
decoded byte.

Candidate link (``cand_``)
--------------------------

=====================  =====  ==============================================
port                   dir    description
=====================  =====  ==============================================
``cand_data[63:0]``    out    candidate record, see below
``cand_valid``         out    record offered
``cand_ready``         in     record taken when both are high
=====================  =====  ==============================================

``cand_data`` is held stable while ``cand_valid`` is high and ``cand_ready`` is
low. ``cand_valid`` never falls without a transfer, except by a core reset.

===========  ==============  =============================================================
bits         field           meaning
===========  ==============  =============================================================
15:0         ``lookup``      window position *p* of the looked-up new byte
31:16        ``candidate``   window position *c* of the candidate (0 when none)
47:32        ``offset``      (*p* - *c*) mod 65,536 (0 when none)
53:48        ``length``      number of leading bytes at *c* that equal those at *p*, 0 to 32
54           ``found``       1 for a candidate, 0 for the lookup's single empty record
55           ``last``        last record of this lookup
63:56        reserved        0
===========  ==============  =============================================================

Window positions
----------------

A run writes decoded bytes to window positions 0, 1, 2 and so on, modulo
65,536. After decoding *D* bytes the history is the last min(*D*, 65,536)
bytes, ending at position *E* = *D* mod 65,536. New bytes are appended from
position *E* on, also modulo 65,536, so the window always holds the last
65,536 bytes of the decoded and appended stream.

Hash
----

The word at position *p* is the 32-bit little-endian value of the bytes at
*p* to *p* + 3. Its bucket is bits 31 to 24 of (word x 2654435761) mod 2^32.
The hash table holds 256 buckets of four ways. Each way holds a 16-bit window
position and a valid bit. An insert of position *p* writes the way named by the
bucket's 2-bit round-robin pointer, sets its valid bit and advances the
pointer by one. The rehash phase clears every valid bit and pointer before its
first insert.

Run
---

Writing ``CTRL.START`` while the engine is idle starts a run of three phases.

Decode
   The engine takes one ``cmp_`` packet and decodes it into the window, at up
   to 32 output bytes a cycle.

Rehash
   With history length *H* = min(*D*, 65,536) and start *S* = (*E* - *H*) mod
   65,536, the positions *S* + 3*k* (mod 65,536) for every *k* >= 0 with 3*k* +
   4 <= *H* are inserted in increasing *k*, with the same result as inserting
   them one at a time in that order.

Match
   The engine takes one ``new_`` packet of *N* bytes and appends it from *E*.
   Each new position *p* = *E* + *i* (mod 65,536), *i* = 0 to *N* - 1, is
   looked up in increasing order. A lookup with fewer than four bytes left
   (*N* - *i* < 4) is not hashed, inserts nothing and sends one empty record.
   Any other lookup reads its bucket, which holds every insert made before it,
   and then for each way 0 to 3 in order whose valid bit is set it computes the
   offset *o* = (*p* - *c*) mod 65,536. A way with *o* = 0 or *o* > 65,472 is
   dropped. Each remaining way sends one record whose length is the number of
   leading bytes *j* < min(32, *N* - *i*) for which the stream byte *o*
   positions before *p* + *j* equals the new byte at *p* + *j*. A lookup with
   no remaining way sends one empty record (``found`` = 0, ``candidate``,
   ``offset`` and ``length`` 0). The lookup's last record has ``last`` = 1.
   Then *p* is inserted, before the next lookup reads its bucket.

The largest offset sent is 65,472 because the engine appends at most 64 bytes
ahead of the oldest lookup not yet finished, and a byte further back than
65,536 minus that lead may already be overwritten. The bytes compared are
those of the decoded and appended stream, so a record's ``offset`` and
``length`` always describe bytes the encoder can copy from.

The run ends (``STATUS.DONE``) after the last record has been taken on the
candidate link. A ``new_`` packet of no bytes (one null beat with
``new_tlast``) sends no record, and the run ends once that beat is taken. A run
that stops on a decode error ends with ``STATUS.DONE``
and ``STATUS.ERROR``.

Order on shared resources
-------------------------

Two reads, or a read and a write, on one window bank
   Each bank serves one access a cycle. The engine never issues two in one
   cycle. In the decode, read port 0 goes first, then read port 1, and a row
   write waits for a cycle in which its bank is free unless the write queue is
   full, when the write goes first and the reads that meet it wait. In the
   match phase a verification read goes before a row write. Data results do
   not depend on this order.

An insert and a lookup on one hash bucket
   The lookup waits until the insert is written and then sees it. Every
   lookup sees exactly the inserts made before it in the order of the run.

Two inserts on one hash bank
   A bank takes one insert a cycle. Inserts to one bank are written in
   position order, and every lane holds until the round's last insert is
   written. The table equals that of inserting one position at a time.

APB access to a core register or an unmapped address during a core reset
   The access completes with ``apb_pslverr`` high and read data 0, and a write
   has no effect. Unmapped addresses answer so because the core decodes
   them. This holds for an access that begins while the APB side sees the
   core in reset (from at most three ``apb_clk`` cycles after
   ``core_rst_n`` falls until three after it rises) and for one that is
   waiting when the core reset is seen. APB-domain registers answer normally.

Two commands in one write, or a command while busy
   ``CTRL`` bits are taken only when the engine is idle (``STATUS.BUSY`` low).
   A command written while busy is ignored and sets ``STATUS.IGNORED``. A
   write with no command bit (bits 2:0 zero, or the byte 0 strobe low) is no
   command. When idle, ``START`` with a drain bit in the same write performs
   only the drains, and the run is not started.

Drain during traffic
   ``DRAIN_CMP`` discards ``cmp_`` beats up to and including the next
   ``cmp_tlast``, taking the beats at up to one a cycle, and ``DRAIN_NEW`` does
   the same for ``new_``. A drain started while a packet is already being
   offered discards from the beat then offered. Software uses ``DRAIN_NEW``
   after a failed run that has a ``new_`` packet queued, before the next
   ``START``, because a ``new_`` beat once offered cannot be withdrawn.

APB slave
---------

APB3 with ``apb_pstrb`` (APB4 write strobes), 12-bit byte addresses, 32-bit
data. ``apb_paddr[1:0]`` are ignored. Registers in the APB domain complete
with no wait state. Core registers are reached through a request and
acknowledge handshake and complete after about five to seven ``apb_clk``
cycles. Unmapped addresses (0x03C to 0xFFC) read 0, ignore writes and give no
error, except while the APB side sees the core in reset, when they complete
with ``apb_pslverr`` high as a core register does. Writes to read-only
registers are ignored. A register bit is written only when its
byte's strobe is high.

=======  ===================  ======  ======  ===============================================
offset   name                 access  domain  description
=======  ===================  ======  ======  ===============================================
0x000    ``ID``               RO      APB     0x4C5A4101
0x004    ``SCRATCH``          RW      APB     32 bits for software, reset 0
0x008    ``CTRL``             WO      core    commands, reads 0
0x00C    ``STATUS``           RO      core    run and drain state
0x010    ``DEC_BYTES``        RO      core    bytes decoded in the last run
0x014    ``DEC_CYCLES``       RO      core    cycles from the first decoded byte to the last, inclusive
0x018    ``DEC_BLOCKS``       RO      core    blocks decoded, stored and empty blocks included
0x01C    ``DEC_SEQUENCES``    RO      core    sequences parsed, each token counted once
0x020    ``REHASH_INSERTS``   RO      core    positions inserted by the rehash phase
0x024    ``REHASH_CYCLES``    RO      core    cycles of the rehash phase, see below
0x028    ``REHASH_STALLS``    RO      core    cycles in which the hash lanes were held by a bank conflict
0x02C    ``NEW_BYTES``        RO      core    new bytes appended
0x030    ``LOOKUPS``          RO      core    lookups made, empty ones included
0x034    ``RECORDS``          RO      core    records taken on the candidate link
0x038    ``LOOKUP_LATENCY``   RO      core    largest lookup latency in cycles, see below
=======  ===================  ======  ======  ===============================================

``CTRL`` bits: 0 ``START``, 1 ``DRAIN_CMP``, 2 ``DRAIN_NEW``.

``STATUS`` bits:

=====  ==================  =========================================================
bits   name                meaning
=====  ==================  =========================================================
0      ``BUSY``            a run or a drain is in progress
2:1    ``PHASE``           0 idle or draining only, 1 decode, 2 rehash, 3 match
3      ``DONE``            the last run has ended; cleared by ``START``
4      ``ERROR``           the last run stopped on a decode error; cleared by ``START``
7:5    ``ERROR_CODE``      the error's code, 0 when none
8      ``DRAIN_CMP``       discarding ``cmp_`` beats
9      ``DRAIN_NEW``       discarding ``new_`` beats
10     ``IGNORED``         a command was written while busy; cleared by a taken command
=====  ==================  =========================================================

Counters are 32 bits, wrap, and are cleared when a run starts. Each counts
only in its own phase of the run and keeps its value after it, so beats
discarded by a drain are not counted. After a decode error ``DEC_BLOCKS`` and
``DEC_SEQUENCES`` hold what was counted before the error. The block and the
sequence in which the error lies are not counted.

``DONE``, ``ERROR`` and ``ERROR_CODE`` are set when a decode error is found.
While the rest of the failed packet is then drained, ``STATUS`` shows
``BUSY`` and ``DRAIN_CMP`` with ``PHASE`` 0, and a drain with no run shows
``BUSY`` and its drain bit with ``PHASE`` 0.

``DEC_CYCLES`` counts from the cycle in which the first output byte of the run
is produced to the cycle in which the last one is, both included, so
``DEC_BYTES`` / ``DEC_CYCLES`` is the decode throughput in bytes a cycle.

After a decode error, ``DEC_BYTES`` holds the output bytes that the engine had
produced when its decode phase ended, and ``DEC_CYCLES`` the cycles from the
first of them to the last, both included. Both read 0 when no byte was
produced. The phase ends as soon as the error is found, and bytes still on
their way through the copy path are then dropped without being counted. The
copy path trails the parser by a varying number of cycles, so the count is not
fixed by the packet. It lies between 0 and the number of bytes that the packet
defines before its error, which are:

- the output of every block and sequence before the failed field,
- the literals of the failed sequence, as far as the packet holds them up to
  the block's end,
- the bytes of a stored block that the packet holds when it ends inside that
  block (code 4).

The last two can be counted because long literal runs and stored blocks go
out in pieces before they end.

For example, a packet with a 70-byte stored block, then a sequence of 20
literals and a 6-byte match, then a sequence of 3 literals with offset 0,
defines 99 bytes before its error, so ``DEC_BYTES`` reads at most 99 after it.
Software must not take ``DEC_BYTES`` after an error as a point from which to
resume, and decodes the packet again instead.

The parameter ``HASH_LANES`` (4 to 8, default 4) sets the number of rehash lanes.

``REHASH_CYCLES`` counts from the first cycle of the rehash phase to the cycle
in which its last insert is presented to the hash table, both included (1 if
there is nothing to insert). The first inserts are presented in the phase's
ninth cycle, and the rounds of ``HASH_LANES`` positions (4 by default, the
last round fewer) follow without a gap. A round of *n* inserts, *k* of them to
even buckets (hash bank 0), takes max(*k*, *n* - *k*) cycles, so the register
reads 8 plus the sum of max(*k*, *n* - *k*) over the rounds.

``LOOKUP_LATENCY`` is the largest number of cycles, over the run's records that
come from a bucket read, from the cycle in which the bucket read is issued to
the cycle in which the record is first presented on ``cand_data`` with
``cand_valid`` high. Each latency is counted to at most 31, so the register
reads 31 when back-pressure has held a record that long. With ``cand_ready``
held high it is at most 12.

Scan
----

=================  =====  ===========================================================
port               dir    description
=================  =====  ===========================================================
``scan_mode``      in     1 in every test mode: SRAM enables are held off
``scan_en``        in     1 during shift: flip-flops take their scan input, clock gates open
``scan_in[7:0]``   in     chain inputs
``scan_out[7:0]``  out    chain outputs
=================  =====  ===========================================================

``scan_mode`` and ``scan_en`` are 0 in functional operation. The chains are
stitched by the layout flow, so in the RTL ``scan_out`` is 0.
