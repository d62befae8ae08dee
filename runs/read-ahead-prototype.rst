Read-ahead prototype for review R4-5
====================================

The copy engine reads ahead for the four commands in its command queue. On
the groups of 23 (1, 4) sequences on bank 0 of design review R4-5, the long
match at offset 8 ends before the next group's sources are read, and the
group decodes at 14.14 bytes a cycle against 16. We tried a deeper read-ahead
on a branch from commit 5ec71bf: an intake queue of six commands behind the
command queue, which port 0 reads ahead for, and eight read-ahead entries in
place of four. Its RTL, specification and bench changes are kept in
``read-ahead-prototype.patch`` beside this file, so that a later attempt can
start from them. The prototype was not taken into the design, for the reasons
at the end.

Bench
-----

``scripts/run_bench.sh`` on the prototype, then its ``offsets`` run again
with the second bank 0 stream that the prototype's review found (R4-6, now in
the bench of the design):

========================================================  =========  ==========
section                                                   design     prototype
========================================================  =========  ==========
23 (1,4) on 23 lines of bank 0 and (1,284) at offset 8     14.145     16.194
31 (1,4) on 31 lines of bank 0 and (1,380) at offset 8     14.013     15.274
bank defeat (bound 15.58, floor 11.6)                      13.440     15.138
R2-3 at offsets 256k+32 to 256k+64                         17.819     19.673
lowest figure of ``alternating``, ``lengths``, ``reach``   16.07      16.07
========================================================  =========  ==========

No other section moved down. All twelve runs passed in 34.6 s. The function
checks of sign-off (``signoff run ... --only lock,design,bench,coverage,mutants``
on the prototype) passed: lines 97.6%, branches 97.7%, mutants 28 of 30 and 18
of 20 with the same four survivors as the design.

Size and placement
------------------

Synthesis gave 138,387 cells with 24,182 registers, against 124,709 and
21,383 for the design. The flow's placement at eight threads
(``make place NUM_CORES=8``) and ``make check-floorplan`` gave:

===========================  ============  ==============  ================  ====================
outline                      utilization   cell area um2   setup WNS (ps)    setup TNS (ps)
===========================  ============  ==============  ================  ====================
412.8 x 275.2 um (design's)  54.2%         22,233          not read          not read
421.2 x 280.8 um             52.6%         22,644          -59.6             -8,333
design at 412.8 x 275.2 um   51.6%         19,991          -38.0             -1,372
===========================  ============  ==============  ================  ====================

The second outline is what ``scripts/derive_outline.py`` gives for 52% from
the first placement. The netlist placed at 52.6% on it, just above the window
of 51.5 to 52.5%, so one more round of sizing would have been needed. Its
bounding box is 118,273 um2, further from the locked die-area goal. The design
row is the placement of the layout of 5ec71bf at fourteen threads. The
placement timing is the flow's, at SS with ideal clocks, and was not taken on
to the clock tree or routing.

Review
------

The changed specification was reviewed from the requirements and the
specification alone, with a cycle model of bank 0 built for the review.
Its findings, in short:

======  ========  ====================================================================
id      severity  finding
======  ========  ====================================================================
RA-1    serious   Eight entries fit the 23-sequence group only. Groups of 27 to 31
                  (1, 4) sequences with a longer match are still held to 16 and miss
                  it (model 15.2 at 31). The bench measured 15.27 (R4-6).
RA-2    serious   The specification does not say how an intake command read ahead in
                  one cycle is marked in the next, so an entry can look free and be
                  loaded again while a command still names it.
RA-3    moderate  The derivation's cycle and idle figures do not add up to the 16.19
                  that was measured (0.4 cycles of margin a group).
RA-4    moderate  Whether the registered queue room counts the pops of the same cycle
                  decides 15.91 against 16.17 on the derivation stream.
RA-5    moderate  Port 1's choice now depends on port 0's intake pick, which the
                  specification says it does not.
RA-6    moderate  11% more cells, a new outline, and the stage margins to measure again.
RA-7    minor     The timing paragraph understates the size, and the planner path is
                  9 ps worse in synthesis.
RA-8    minor     Reset and dec_start of the intake queue are not stated.
RA-9    minor     The bank-bound text counts lines in one place and reads in another.
RA-10   note      A decode error now discards up to 13 commands in place of 7.
RA-11   note      Figures for the 256k offsets were not measured again (they were
                  later: 19.67).
======  ========  ====================================================================

Sixteen entries
---------------

To size the depth that the review's model asks for, the prototype was run
again with sixteen read-ahead entries and an intake queue of sixteen
commands, a change of two parameters and nothing else (``offsets`` and
``alternating`` runs, then ``make synth NUM_CORES=4``):

===================================================  ==========  ==========  ==========
figure                                               design      8 entries   16 entries
===================================================  ==========  ==========  ==========
23 (1,4) groups of R4-5                              14.145      16.194      17.875
31 (1,4) groups of R4-6                              14.013      15.274      16.945
bank defeat (stated bound 15.58)                     13.440      15.138      16.472
synthesized cells                                    124,709     138,387     172,253
registers                                            21,383      24,182      29,572
cell area, um2                                       39,874      42,006      46,937
909 ps clock missed in the synthesis estimate, ps     19          30          124
===================================================  ==========  ==========  ==========

Both bank 0 group streams then decode above 16, but the bank-defeat section
fails the bench: it decodes at 16.47, above the bound of 15.58 that the
specification derives for it, and the bench stops on that as a wrong stream or
a wrong bound. The bound assumes that at most 512 bytes of output are held
outside the SRAM, and sixteen entries of 64 bytes hold 1 KB, which is the
review's RA-9. Sixteen entries would also add 38% of cells and miss the clock
by 124 ps in the synthesis estimate, with the planner's row select as the
latest path, so this depth was not carried further.

Outcome
-------

The prototype meets 16 on the R4-5 groups, but RA-1 shows that the depth was
sized for that one group, and the bench confirms it at 15.27 on groups of 31.
Sixteen entries meet 16 on both, at a size and a clock that the design cannot
take.
The goal on the lowest decode figure would therefore stay open, at a cost of
11% more cells, a larger outline and 22 ps more setup to close at placement,
with RA-2 still to settle in the specification. Each entry holds a row pair
of 64 bytes. A short (1, 4) match needs only the 4 to 8 bytes around its
source, so a store of those bytes alone, filled on port 0 while a long match
runs, is the next attempt that we propose. It is not designed yet.

Not run: the prototype's clock tree, routing, sign-off timing and power, the
four-state reset check, and the tests that RA-2 to RA-5 and RA-8 propose.
