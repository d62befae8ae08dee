Copy engine at constant offsets
===============================

The decode sections of the testbench that repeat fifteen (1, 4) sequences and
one (1, 180) failed the goal of 16 bytes a cycle on the frozen RTL, at 12.2 to
15.0 bytes a cycle with constant offsets and 14.6 with each offset drawn from
256*k* + 32 to 256*k* + 64. The parser showed two commands in almost every
cycle, so the copy engine set the pace. A monitor bound into a scratch build
put every planner cycle in one class. At offset 296, 1,316 of 1,880 cycles
planned a short chunk because B's row-pair read met a bank of A's read, and in
all 1,316 of them B's bytes lay inside A's row pair:

::

   offset 296   cycles 1880, full chunks 470, B waits on A's read 1316 (all inside A's pair), two commands 94
   offset 901   cycles 2161, B waits on A's read 1409, forced write against A 188

B now takes A's row pair when its bytes lie in it. With that alone most
constant offsets reached 19.7, but a sweep of 379 offsets showed a second cause
at some alignments (15.99 at offset 662, 16.98 at the testbench's offset 425).
During a long match the read pair covered the pending write's bank for two
cycles, and with four rows of the ring still on their way from plan to
assembly the write was forced and A waited, in the same phase for every row of
the match. The ring now holds eight rows, and every offset of the sweep gives
19.7. With the offset drawn per sequence, B's source usually lies on another
line of A's bank, which sharing cannot help (15.3). A read-ahead on the idle
read port now fetches the row pair of the command after B, which then needs no
read.

The figures below are ``DEC_BYTES / DEC_CYCLES`` of each section. Before is
the frozen RTL and after the changed copy engine, both with the same testbench
(worktree at 791324d with the testbench that holds the review's sections),
built by ``scripts/run_bench.sh``.

====================================================  =========  =========
testbench section (bytes a cycle)                     before     after
====================================================  =========  =========
R2-3 at offset 527, bank distance 0                   13.53      19.66
R2-3 at offset 1577, bank distance 1                  13.56      19.72
R2-3 at offset 1857, bank distance 2                  13.52      19.70
R2-3 at offset 1132, bank distance 3                  13.44      19.59
R2-3 at offset 641, bank distance 4                   12.81      19.59
R2-3 at offset 425, bank distance 5                   12.17      19.50
R2-3 at offset 1999, bank distance 6                  13.38      19.44
R2-3 at offset 485, bank distance 7                   13.34      19.35
R2-3 at offset 100                                    14.99      19.60
R2-3 at offset 296                                    13.56      19.72
R2-3 at offset 1000                                   13.35      19.37
R2-3 at offsets 256k+32 to 256k+64                    14.63      16.96
R2-3 at offsets 256k+32 to 256k+40                    13.37      15.63
R2-3 at offsets 1 to 8, lowest                        12.15      12.15
R2-3 at offset 9                                      15.97      15.97
R2-3 at offsets 10 to 31, lowest                      18.24      18.24
R2-3 at offset 40000 (``test=reach``)                 13.49      19.70
overlap at offsets 1 to 31, lowest                    28.19      28.19
fifteen (1,4) and one (1,180), offsets 32 to 4,096    18.60      19.24
(4,4) and (4,20)                                      25.81      26.41
(4,4) and (4,20) on the banks being written           20.46      23.42
workload                                              20.28      20.42
bank defeat (bound 15.58, floor 11.6)                 11.46      11.68
====================================================  =========  =========

The (33, 8), (200, 5), (200, 4), literal-run and stored-block sections still
fail, at the same figures as before (9.11, 8.54, 8.51, 8.40 and 8.02). They are
bound by the parser's input and were not part of this change. The rehash of a
random 64 KB window takes 14,979 cycles and the lookup latency is 11 cycles,
as before.

Three cases stay below 16 and are listed in the specification with their
cause. The group at a constant offset of 1 to 9 gives 12.15 to 12.18 (15.97 at
9), as before, because each B that reads bytes of its own chunk waits. The
group with offsets drawn from 256*k* + 32 to 256*k* + 40 gives 15.63, and the
bank-defeating group takes 41 cycles against a bound of 33 (its floor of 44
cycles holds). The last two would need a read-ahead deeper than one row pair.
``test=offsets`` fails on these ten sections, and ``test=alternating`` and
``test=lengths`` fail only on the parser's sections. A monitor on the section
of literal runs with 19 to 300-byte matches (15.77) counted 1,834 cycles
without a head command, 1,458 of them with none shown by the parser, and no
cycle lost to a bank.

The unit bench of the copy engine gained cases for every constant offset
alignment and bank distance (floor 19.0 bytes a cycle with full queues,
measured 20.11), for offsets from 256*k* + 32 to 256*k* + 64 (floor 16.0,
measured 16.97), for groups and pairs at offsets 1 to 31 checked byte by byte,
and for a read-ahead row seen again after the 18-bit position wraps. A copy of
the planner without the tag clear fails that last case (row 8,254 differs),
and a floor of 33 fails the floor check.

Second attempt
--------------

The group at a constant offset of 1 to 9 stayed below 16 because a B whose
match reads bytes of its own chunk waited, and because A's literals went alone
when A's repeat read them. We now let both matches repeat bytes of the chunk
being assembled. The lane control follows each match byte back by its offset
until it lands on a literal or on a byte before the chunk, in two register
stages (the position modulo the offset, then the source), and registers a
source per chunk byte. The assembly stage then selects each chunk byte from
the literals and window bytes at or below its position, which takes the place
of the old repeat of window A. B still waits when it reaches bytes that A
repeats at another offset. The worktree is 2a8756a with the changed
``rtl/copy_planner.sv``, ``rtl/copy_lane_control.sv``,
``rtl/copy_assembler.sv`` and ``rtl/copy_engine.sv``, and the testbench of
that commit. Figures are ``DEC_BYTES / DEC_CYCLES`` from ``make bench``.

====================================================  =========  =========
testbench section (bytes a cycle)                     before     after
====================================================  =========  =========
R2-3 at offsets 1 to 8, lowest                        12.15      19.69
R2-3 at offset 9                                      15.97      19.73
R2-3 at offsets 10 to 31, lowest                      18.24      19.71
overlap at offsets 1 to 31, lowest                    28.19      31.21
(1,4) and (1,180) at offsets 6 to 31, lowest          26.43      30.82
(1,4) at offsets 7 to 9 (not held)                    5.01       10.12
R2-3 at offsets 256k+32 to 256k+40                    15.63      15.63
bank defeat (bound 15.58, floor 11.6)                 11.68      11.92
workload                                              20.42      21.24
====================================================  =========  =========

No section of the twelve runs decoded fewer bytes a cycle than before, and the
same nine runs pass. ``test=offsets`` now fails only on the 256*k* + 32 to 40
section, and ``test=alternating`` and ``test=lengths`` fail on the parser's
sections as before. The rehash takes 14,979 cycles and the lookup latency is
11 cycles, as before.

``make synth place NUM_CORES=2`` gave the following. A second form of the
assembly merge, in which each chunk position carried its one source so that
the select had half the inputs, synthesized smaller but placed at -8.9 ps,
with its worst endpoints in the planner and the match finder rather than in
the assembly stage. It was dropped under the rule that a change must leave
at least +5 ps at placement.

==========================================  =========  ===========  ===========
run                                         before     merge kept   merge dropped
==========================================  =========  ===========  ===========
cells after synthesis                       95,946     105,426      101,739
registers                                   17,512     18,041       18,067
logic cells after placement                 107,527    120,147      113,601
setup WNS at placement (ps)                 +15.4      +23.0        -8.9
hold WNS at placement (ps)                  -13.2      -7.9         +1.4
==========================================  =========  ===========  ===========

The worst copy-engine endpoints of the kept form are planner registers
(``queue[245]`` +23.0 ps, ``queue[346]`` +24.0 ps, ``queue[347]`` +25.3 ps),
and the first assembly endpoint in the list is ``write_data[201]`` at
+31.4 ps. The extra cells come from the wider merge and from 529 registers of
the lane control.

The unit bench of the copy engine gained a case ``repeat`` (short offsets with
random literal and match lengths, at one offset, at two alternating offsets
and mixed, 82 decodes checked byte by byte) and a case ``nearby`` (the group at
each offset from 1 to 31) with a floor of 19.0 bytes a cycle on every decode.
All cases pass, and ``nearby`` gives 19.66 over its decodes. A floor of 21.0
fails that check.

The 256*k* + 32 to 40 section and the bank-defeating group were not worked on
in this attempt. They still need a read-ahead deeper than one row pair.

Third attempt
-------------

The group with offsets drawn from 256*k* + 32 to 256*k* + 40 stayed at 15.62
bytes a cycle because B's rows lay on another line of a bank of A's pair, and
the one-pair read-ahead almost never found its target's banks free of A's. We
replaced it with a buffer of four row pairs. Each queued command and A carry
an entry mask, formed by registered tag compares (at the inbox, one cycle
after each read-ahead, and when A's source moves on), so the plan reads mask
bits only. Both ports may read ahead, port 0 when A reads nothing and port 1
when B reads nothing, for the first queued commands after the chunk whose mask
is empty. A trace of the unit bench showed that the long match fills the
buffer with the next group's first four sequences, and that the compares at
the inbox find many later sources in rows already held, because the row part
of each offset is a multiple of eight rows. An entry is cleared by the write of
row *t* + 2,048 or *t* + 2,049 (the second covers a high pair read after the
first of those writes), and by ``dec_start`` and ``dec_abort``.

Two first versions were dropped. Marking the masks in the plan cycle gave
17.35 on the section but placed the mask and queue registers at -230 ps,
because the mark waited for port 1's enable and the queue shift. Masks that
named only the command read for gave 15.37, below the old design, because
later commands with the same source row missed the buffer. The kept version
marks one cycle later with the new tag forwarded. The worktree is 7b5cca7 with
the changed ``rtl/copy_planner.sv``, ``rtl/copy_engine.sv``,
``rtl/copy_lane_control.sv``, ``rtl/copy_source_select.sv`` and the unit bench.
Figures are ``DEC_BYTES / DEC_CYCLES`` from ``make bench``.

====================================================  =========  =========
testbench section (bytes a cycle)                     before     after
====================================================  =========  =========
R2-3 at offsets 256k+32 to 256k+40                    15.62      17.35
R2-3 at offsets 256k+32 to 256k+64                    16.94      17.82
(4,4) and (4,20)                                      26.44      27.06
fifteen (1,4) and one (1,180)                         19.25      19.52
(4,4) and (4,20) on the banks being written           23.44      23.84
bank defeat (bound 15.58, floor 11.6)                 13.11      13.44
workload                                              22.46      22.48
====================================================  =========  =========

Every other section of the twelve runs gives the same figure as before, and
all twelve runs now pass (``test=offsets`` was open before). The rehash takes
14,979 cycles and the lookup latency is 11 cycles, as before.

``make synth place NUM_CORES=4`` gave the following, on the unchanged worktree
and with the change. The placement figures of this flow move by tens of
picoseconds between runs of similar netlists: the unchanged worktree placed at
-194.2 ps with its worst path in the parser, not at the +15 to +23 ps of
earlier runs with other thread counts, so only the copy engine's endpoints are
compared here.

==========================================  =========  =========
run                                         before     after
==========================================  =========  =========
cells after synthesis                       115,781    124,709
registers                                   19,696     21,383
logic cells after placement                 128,886    145,441
setup WNS at placement (ps)                 -194.2     -9.9
worst copy-engine endpoint (ps)             -72.8      -7.7
hold WNS at placement (ps)                  -3.0       +0.3
==========================================  =========  =========

The worst copy-engine endpoints after the change are port 1's read row
(``win_rd_row[13]`` -7.7 ps, ``win_rd_row[16]`` -7.0 ps), whose select waits
for B's bank choice, then ``intake_pos[17]`` at -6.5 ps. The change therefore
misses the rule of +5 ps at placement and should not go in as it stands. A
port 1 enable that does not wait for B's choice (read ahead only when B wants
no read of its own) took the select off that path but lowered the section
(4,4) and (4,20) on the banks being written to 21.80, and was dropped.

The unit bench of the copy engine gained a case ``ahead``: a decode that hits
all four entries, a second decode that writes new bytes over the rows of the
first one's last entries and reads them, and a third that reads its last
entries' rows again 256 KB later. It also checks that every buffer hit lies
2 to 2,048 rows behind the newest written row, and that the ``ahead`` case
hits all four entries. All cases pass (``make`` in ``tests/unit/copy_engine``),
and the offsets from 256*k* + 32 to 64 give 18.55 against 16.97 before. A copy
of the planner without the clear by row writes fails ``ahead`` at row 8,295,
one without the clear on ``dec_start`` fails it at row 192, and a demand for
five entries fails the entry check.

Still open: the bank-defeating group takes 39 cycles against its bound of 33,
and the streams that the specification now lists as missing 16 without being
bank-bound have no testbench section. Both need the read-ahead to reach past
the four queued commands. A directed unit test of a high pair read after the
write of row *t* + 2,048 was not written.
