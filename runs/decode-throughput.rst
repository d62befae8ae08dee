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
