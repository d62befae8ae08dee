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
and 32 bytes into one output chunk a cycle.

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

========  ==============  ============  ==============================
mode      ``scan_mode``   ``scan_en``   clocks
========  ==============  ============  ==============================
``func``  0               0             as above
``shift`` 1               1             both at 10 ns
========  ==============  ============  ==============================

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
                          up to two sequences a cycle; format errors and drains of ``cmp_``
``copy_engine``           literal and match copies, up to two sequences and 32 output bytes a
                          cycle, forwarding of bytes not yet in the SRAMs, row writes, and the
                          final partial-row merge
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
``lit_count[7:0]``      to copy     literal bytes held, 0 to 128
``lit_pop[5:0]``        from copy   literal bytes taken this cycle, at most 32 and at most ``lit_count``
======================  ==========  =================================================================

The parser pushes a command only after all its literal bytes are in the
literal queue, so the copy engine never waits for literals of a command it
has. A literal run longer than 64 bytes, and a stored block, are split into
literal-only commands, and a match longer than 65,535 bytes into several
commands with the same offset. The decode's last command has ``cmd_last`` set.
If the packet ends with nothing left to copy, the parser pushes an empty last
command. The parser checks every format error itself, because it sees all
lengths and offsets and counts the decoded bytes, and on an error it pushes
no further command. ``dec_abort`` from the engine control then clears both
queues and the copy engine.

Copy engine
~~~~~~~~~~~

The copy engine keeps the output position *q*, starting at 0 when the decode
starts. Each cycle it plans one output chunk of up to 32 bytes from the head
commands: the rest of the current command and, where it fits, the next one.
Literal bytes come from the literal queue. Match bytes at offset *d* come from
the window through a row-pair read when the source bytes are already written
to the SRAMs, and from a forwarding buffer of the most recent output bytes
otherwise. An offset below 32 repeats the last *d* bytes. A second command
whose match reads bytes produced in the same chunk, or whose row-pair read
meets a bank already in use, waits a cycle. Full rows are written through a
row accumulator, and at the end of the decode the last partial row is merged
with the SRAM row (read, merge, write) before ``copy_done``.

The copy engine reports ``out_bytes`` (6 bits), the bytes produced in each
cycle, and pulses ``copy_done`` once the last command is written. It ends
decodes of any length, including none.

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
   second about 22 after bank conflicts, and the third about 18. The parser
   consumes about 11 compressed bytes a sequence (token, 8 literals, 2 offset
   bytes), so the 16-byte input allows about 1.4 sequences a cycle.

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
   corrected plan.

Timing
   At the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup
   uncertainty, a cycle leaves about 0.84 ns register to register, and about
   0.72 ns of logic and wire after a scan flip-flop's clock-to-output (up to
   94 ps) and setup. The SRAM's 218 ps access carries a 10% derate because its
   view is typical only, so the window read is registered in the bank group.
   The parser's two-sequence loop and the 32-bit hash multiply are pipelined
   to 0.72 ns. Figures that rest on the SRAM views are estimates.

Floorplan
---------

The outline is a bounding box *W* by *H* at 3:2 with its upper-right quarter
removed for the sequence encoder. It was fixed at the RTL freeze at 382.8 um by
255.2 um, so the notch spans x from 191.4 to 382.8 um and y from 127.6 to
255.2 um. The bounding box covers 97,691 um2, the L 73,268 um2, and the core
inside the L (1.1 to 1.3 um in from every edge, on the site and row grid)
71,845 um2. On the frozen netlist after placement, standard cells take
14,120 um2, taps 213 um2 and the macros 22,906 um2 (eight window macros of
33.25 by 84 um and two hash macros of 8.36 by 33.6 um), which is 51.8% of the
L-shaped core, the planned 52%. Sign-off counts the bounding box for
``die_area_um2`` and ``utilisation_pct``, so our floorplan check measures
utilization as standard-cell, tap and macro area over the L-shaped core. The
die-area goal fixed at the freeze is the bounding box's area, 97,691 um2.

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
carries power only and holds the block's supply pins. Signals use M1 to M7.
The core clock enters on the south edge, and one balanced tree reaches the
SRAMs and the flip-flops.

RTL freeze
----------

The RTL was frozen at commit 27fca70, and the outline was fixed on the netlist
of that RTL. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, and the change is listed here with its reason and
commit. No RTL change has been made since the freeze.

Verification
------------

A Python reference model of decode, rehash and match finding gives the
testbench its expected candidate records and counter values. The top-level
testbench is self-checking and drives only the ports. Its runs are listed in
the design review table against the cases they cover, and the workload run
measures ``decode_bytes_per_cycle``, ``rehash_cycles`` and
``lookup_latency_cycles`` and gives the activity for power. Each unit also
has a short bench of its own under ``tests/unit``.
