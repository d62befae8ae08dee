Decode throughput at the top level
==================================

The first top-level bench on the integrated RTL decoded the workload at 11.64
bytes a cycle against the goal of 16, although the parser alone took 1.33
sequences a cycle and the copy engine alone 22.1 bytes a cycle on the same
kind of data. A monitor bound into a scratch build counted, over the decode
phase of ``test=workload``:

::

   decode cycles 6898, no output 3033, cmd_count0 4041, cmd_count1 619, input stalled 3383
   literal queue: mostly 32 to 95 bytes held, never above 95

So the parser held ``cmp_tready`` low for half the decode while its literal
queue was only half full. Its scan stopped whenever more than 64 literal bytes
were held, a reserve for the worst case of one cycle, and the literal bytes of
every command not yet copied stay in that queue. The copy engine took commands
early into an eight-deep intake and popped their literals three cycles after
planning each chunk, so about 8 bytes a cycle times 10 to 12 cycles of latency
were held, more than the 64 bytes allowed.

The parser now takes a sequence or a pair whenever its literals fit the free
space exactly, and a pair carries at most 32 literal bytes. The copy engine
pops literals one cycle after the plan and keeps four commands in its intake.

===========================================  =========  ===========  =========
``test=workload`` decode, bytes a cycle      before     parser only  both
===========================================  =========  ===========  =========
decode throughput                            11.64      18.05        20.28
===========================================  =========  ===========  =========

With both changes (commit e7e95df) ``test=alternating`` gives 25.81 bytes a
cycle on alternating (4, 4) and (4, 20) sequences, 18.60 on fifteen (1, 4) and
one (1, 180), and 20.46 on the alternating case with reads of the banks being
written. Stored blocks, which have no tokens and no throughput target, decode
at about 7 bytes a cycle, and sequences of 33 literals and an 8-byte match at
4.6; these were seen by the bench's author and are not checked.

Literal-heavy and stored streams
--------------------------------

With the bench sections for long literal runs, stored blocks and literal-only
blocks, the frozen RTL decoded all of them at 7.7 to 9.1 bytes a cycle. A
monitor bound into a scratch build of the top showed two causes. Literal runs
and stored blocks were cut into literal-only commands of exactly 64 bytes, so
up to 64 literal bytes sat in the 128-byte literal queue without a command
while the copy engine idled, and the scan, which counts a byte for the eight
cycles from its step to the copy engine's pop, stopped for want of 32 free
bytes (3,116 of 4,994 cycles on 16 KB stored blocks). A sequence of more than
32 literals took the general path, one field a cycle, about 4.4 cycles for the
37 bytes of a (33, 8) sequence against 2.3 cycles of input.

The parser now opens a long sequence (header and up to 32 literals held) and
closes it in the next step together with its offset and the next sequence,
pushes each literal chunk at once, reads size words and extension bytes at the
head, takes up to 28 stored bytes with their size word, counts literal
extension bytes 16 a step, and has a 256-byte literal queue. The specification
(Token parser; Decode throughput, Input bubbles) gives the rules and the
bubbles that remain.

Figures from ``scripts/run_bench.sh`` on the bench synced from main at 95e5904,
with the frozen RTL (791324d) and with the changed parser (copy engine as
frozen):

=================================================  ======  =====================  ==================
section                                            r       frozen RTL             changed parser
=================================================  ======  =====================  ==================
(33,8)                                             1.108   9.11                   17.72
(200,5)                                            1.005   8.54                   16.07
(200,4)                                            1.000   8.51, 1,808 bubbles    16.01, 0 bubbles
literal runs 16 to 255, 4-byte matches             1.000   8.40, 1,889 bubbles    15.99, 2 bubbles
literal runs 16 to 255, 5 to 18-byte matches       1.055   8.84                   16.88
literal runs 16 to 255, 19 to 300-byte matches     2.050   15.64                  27.26
stored blocks of 1 to 64 bytes                     0.886   8.07, 438 bubbles      14.13, 1 bubble
stored blocks of 1,000 to 8,000 bytes              0.999   8.02, 2,848 bubbles    15.98, 0 bubbles
literal-only blocks of 1 to 300 bytes              0.957   7.95, 994 bubbles      15.06, 20 bubbles
one block of 65,536 literals                       0.996   8.01, 4,586 bubbles    16.00, 1 bubble
(300,4) in one 60 KB block                         0.997   7.73, 4,111 bubbles    15.95, 0 bubbles
(1000,4) in 16 KB blocks                           0.997   7.70, 3,309 bubbles    15.94, 3 bubbles
workload                                           1.431   20.28                  21.55
=================================================  ======  =====================  ==================

Every input-rate section stays within the bubbles the specification allows
(one a stored block, two a compressed block). The runs ``test=offsets`` and
``test=reach`` still fail on the fifteen (1,4) and one (1,180) groups at
constant offsets, which the copy engine limits, so they are not changed here.

``make synth place NUM_CORES=2`` on the changed parser: synthesis gives 99,188
cells (89,535 before), and placement setup WNS +18.6 ps with TNS 0 (+21.6 ps
before) on 111,967 placed logic cells; the parser's worst endpoint is
``u_scan.head`` at +24.2 ps and the design's worst is in the copy engine. Two
earlier versions missed placement: a 16-byte extension sum added in one step
(-53 ps, into the literal count) and opening a compressed block's first
sequence with its size word (-48 ps, into the head); the first now counts and
adds in a separate step, and the second was dropped. Clock tree, routing and
sign-off were not run on this change.
