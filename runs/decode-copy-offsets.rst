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
