Token parser: offset checks of held sequences and long literal lengths
======================================================================

Two defects of the token parser were seen at the ports on the RTL frozen at
commit cb7df46. Both were mended in the RTL (commits dd9fdef, fef62f7 and
ec676b3) and the block was laid out again from synthesis.

Offset errors reported late
---------------------------

When one step took two whole sequences and the second one's match went on
past an extension byte of 255, the extractor pushed only the first command
and sent the scan to the match-extension mode with the second one's offset.
That offset reached the commit stage's check only with the command that ends
the extension. An extension cut by the block's end or by the packet's end was
therefore reported first, as a block overrun (code 3) or a packet end (code
4), where the interface asks for the offset's code (1 or 2), because the
offset comes first in the stream.

The held sequence now goes to the commit stage as a check-only entry in the
step that reads it. It is neither pushed nor counted in the decoded bytes,
and its command still comes with the end of the extension. The slow path's
own offset-then-extension case already sent such an entry.

Input bubbles of long literal lengths
-------------------------------------

A literal length with five or more extension bytes took a header step (token
and four extension bytes), a counting step in the length mode and an adding
step that took no byte. With the close of the sequence before it, that made
three steps in a row that take almost nothing, and the ring absorbs two, so
each such sequence inside a block lost input bubbles, not only a block's
first one as the bubble table lists.

The first change (dd9fdef) let the adding step take the run's first chunk.
A scratch section of twelve sequences of 1,035 to 2,000 literals still lost
5 bubbles against 2 allowed, because the close, the header and the counting
step of the fifth extension byte were still three small steps. The second
change (fef62f7) lets the header step read up to 15 extension bytes. A run
that ends within the first four is summed at once as before, and a longer one
has its 255s past the fourth counted into the length registers and goes to
the adding step, or to the length mode for 16 bytes a step.

Scratch sections (not committed), bubbles against the 2 a compressed block
allows:

=========================================  =====================  ========  ========
section                                    cb7df46 (frozen RTL)   dd9fdef   fef62f7
=========================================  =====================  ========  ========
two (1100, 4) and 20 literals, one block   4                      2         0
twelve sequences of 1,035 to 2,000         17                     5         0
three literal-only blocks (6 allowed)      5                      2         2
thirty long and thirty short sequences     50                     20        2
=========================================  =====================  ========  ========

Layout of fef62f7
-----------------

``make final NUM_CORES=14`` on fef62f7 placed 205 ps outside the required time
(TNS -106 ns) on a path from the scan's ``head`` to ``literal_left``. The
adding step formed the count less the chunk and then added the counted
length, so the chunk, which follows the head through the fill, went through
a 33-bit add. The repairs after the tree took that path in, but the copy
planner's intake paths were left at -33 ps after the tree and -28.5 ps after
the ECO on the routed database, whose three timing rounds stopped there.

Commit ec676b3 forms the sum from registers alone and takes the chunk off its
low six bits, whose borrow picks the upper bits, as the literal mode takes a
chunk off the count. The same layout run on ec676b3:

=============================  =================  =================
figure (flow's own timing)     fef62f7            ec676b3
=============================  =================  =================
setup after placement, SS      -205.0 ps          +12.9 ps
setup after the tree, SS       -33.1 ps           +10.8 ps
setup after routing, SS        -37.1 ps           -16.8 ps
setup after the ECO, SS        -28.5 ps           +3.8 ps
hold after the ECO, FF         +8.8 ps            +10.9 ps
utilization after placement    not read           52.39% over the L
=============================  =================  =================

The run on ec676b3 took 26 minutes from synthesis to the final stage, with
7,555 tracks over 115% after global route and no gcell edge short of tracks,
and the router closed with no violation after the ECO. The final layout holds
174,870 cells (22.0% SLVT) and 14,321 hold buffers.

Tests
-----

The top-level testbench's cases were written from the interface and the
specification, before the bench was run on the mended RTL:

- ``test=errors`` has 115 more error runs: a zero offset or one past the
  history in a sequence after one to three whole sequences or after the
  close of a long literal run, with one to four extension bytes of 255 cut by
  the block's end, cut by the packet's end, or ended inside the block. On the
  RTL of commit 551f733, 17 of them gave code 3 (``STATUS`` 0x78) or 4 (0x98)
  where 1 or 2 was due. The form after the close of a long literal run did
  not show the defect there and stays as coverage.
- ``test=lengths`` has ten more input-rate sections held to the bubble table.
  On 551f733 the five sections with long literal lengths inside a block took
  4 to 77 bubbles against 2 to 8 allowed, and three of the five packets of
  three literal-only blocks (20,000 to 70,000 literals) took 7 against 6.
  On ec676b3 they take 0 to 3.

All twelve bench runs pass on commit 955eb3c (36 s), with the rehash figure
(14,979 cycles), the lookup latency (11 cycles) and the lowest decode figure
(16.07 bytes a cycle) as before. The unit benches pass on fef62f7.
