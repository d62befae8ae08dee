Source-store prototype for reviews R4-5 and R4-6
================================================

The read-ahead prototype (``read-ahead-prototype.rst``) showed that the two
bank 0 group streams reach 16 bytes a cycle only when reads are made for about
sixteen commands ahead, and that sixteen row pairs of 64 bytes cost 38% more
cells and the clock. A short match needs only its own few source bytes. This
prototype keeps the design's four row-pair entries for the command queue, adds
an intake queue of commands behind it, and reads the sources of the intake
queue's short matches (1 to 8 bytes, offset 32 or more) on port 0 into a
source store of 8-byte entries. An entry serves exactly one command and is
freed by its last plan, so it needs no tags, no masks and no clear on row
writes. It was built on a branch from commit bc86974 and is kept in
``source-store-prototype.patch`` beside this file (specification, RTL,
generator and unit bench; the bench vectors under ``tests/cases`` are left out
and are made again by ``python3 model/make_cases.py``). It was not taken into
the design in this round, for the reasons at the end.

Design
------

The specification's new subsections "Intake queue and source store" and
"Read-ahead depth" (Copy engine) describe it. In short:

- The intake queue holds up to 16 commands. The inbox moves into it only when
  it fits, and the parser is popped only when the inbox is empty or moves, so
  it never overflows.
- A store candidate must hold no entry, have its source rows in the SRAM (a
  registered test), and pass the bank tests of the row-pair read-ahead. It is
  read when A reads nothing from the SRAM and neither port reads ahead into the
  buffer, on the low pair, or on the high pair when the match lies in one row.
- Window byte *p* is kept as byte *p* mod 8 of the entry, so the lanes take
  stored bytes without a shift, also when a B goes on as A in the next row.
- The row test wraps at 256 KB, so a command queued behind long matches could
  name a row of the next lap. A registered length test (every command ahead
  has less than 4,096 bytes left) rules that out. The unit bench's aliasing
  case read old bytes without it.

Bench
-----

``scripts/run_bench.sh`` on the design (a clean clone of bc86974) and on the
prototype at three depths (intake queue and store of equal size). All twelve
runs passed at each depth; the design column of the bank-defeat row is the
design's RTL with only the new stream (see below).

=========================================================  =======  =======  =======  =======
section                                                    design   16       12       10
=========================================================  =======  =======  =======  =======
23 (1,4) on 23 lines of bank 0 and (1,284) at offset 8     14.145   16.232   16.287   16.270
31 (1,4) on 31 lines of bank 0 and (1,380) at offset 8     14.013   16.116   16.104   16.093
bank defeat, new stream (bound 15.93 at 16 entries)        14.369   15.723   15.723   15.723
R2-3 at offsets 256k+32 to 256k+64                         17.819   19.191   19.036   19.236
R2-3 at offsets 256k+32 to 256k+40                         17.349   19.191   19.214   19.147
=========================================================  =======  =======  =======  =======

No other section moved down against the design. At depth 10, four sections
are up to 0.07 lower than at 16. In the unit bench at most nine entries were
busy at once, at 16 and at 10, which agrees with the review's model (SS-5).

Bank-defeat bound
-----------------

The first build failed the ``alternating`` run: the bank-defeat section
decoded above its bound, which the bench treats as a wrong stream or bound::

   section bank defeat: 74752 bytes in 4789 cycles, 15.609 bytes a cycle ... bound 15.584, floor 11.60
   Assertion failed ... section bank defeat: 15.609 bytes a cycle, above its bound 15.584, so the stream or the bound is wrong

The stream drew each line away only from the 30 sequences before it, so a
line could come back at the start of the next group. With most reads going to
the store, the four row-pair entries were reloaded less often and sometimes
still held such a line: the unit bench counted 3,949 reads of bank 0 for 3,968
uses. The bound also left out reads made during the stored lead-in. The
stream now follows a 60 KB lead-in and takes each line from the eight used
longest ago, so a line comes back only after 230 sequences, and the bound
subtracts what the structures can save: 68 reads by reuse (four entries, one
in every 230 sequences) and 20 made before the first group. The new bound is
15.926. The prototype makes one read for every use on the new stream and
decodes at 15.723, 15 cycles slower than a design that saves nothing. The
derivation is in the specification (Streams bound by one bank). The
``offsets`` run now holds the two group streams to 16 without a listed miss,
so that run would fail on the design.

Size and synthesis
------------------

``make synth`` on each variant (the design figures were reproduced on the
clean clone):

============================  ========  ============  =========  =========  =========
figure                        design    row pairs 16  store 16   store 12   store 10
============================  ========  ============  =========  =========  =========
synthesized cells             124,709   172,253       145,874    139,129    134,137
registers                     21,383    29,572        24,244     23,551     23,205
cell area, um2                39,874    46,937        42,549     41,758     41,209
909 ps clock missed by, ps    19        124           48         45         21
latest register path, ps      +0.7      n/a           -47.8      -38.5      -10.0
============================  ========  ============  =========  =========  =========

The latest register path of every store variant lies in the parser
(``u_scan.head`` to ``u_scan.literal_left`` or ``head``), whose RTL is
unchanged; the estimate grows with the netlist. At depth 16 synthesis also
left 65 high-fanout nets to layout, against one in the design and at depth 10.
The estimate does not show the planner's own worst path, so its slack with the
store is not known until placement.

The depth-10 netlist was placed once on the design's outline with the
design's flow (``make place check-floorplan NUM_CORES=8``). The design's
column is the placement of the layout of 5ec71bf.

==============================  ==============  ==============
figure                          design          store 10
==============================  ==============  ==============
utilization over the L          51.6%           53.6%
setup WNS before repair, ps     -197.3          -275.5
setup TNS before repair, ps     -219,086        -393,433
endpoints failing before        3,262           3,543
setup WNS after repair, ps      -38.0           -262.8
setup TNS after repair, ps      -1,372          -347,697
==============================  ==============  ==============

Every other floorplan target passed (SLVT 22.0% of 153,351 cells, eight scan
chains). The utilization lies above the window of 51.5 to 52.5%, so the
outline would be sized again. The placement's setup repair started 78 ps
worse than the design's, judged after its first steps that the target was out
of reach, stopped, and took its changes back, so the figures after repair are
close to those before it. Timed again on that placement with the RC table,
the worst endpoints by unit were the parser's scan head (-262.8 ps), the copy
assembler (-199.3 ps, about the design's worst before its repair) and, in the
planner, the store's load enable (``plan_store_load``, -123.7 ps), a path the
design does not have. The parser's RTL is unchanged. Its worst path, from
``u_scan.head[3]`` to ``u_scan.head[4]``, fans ``head[3]`` out through three
buffers to about 50 loads and then runs through a chain of four full adders
whose last sum output switches in 180 ps (-302.7 ps in the stock placement
report, which times with the platform's wire values). Both netlists were also
timed, with the RC table, on their placements before the timing repair (after
the transition repair):

=============================  =========================  ===========================
unit, worst endpoint           design (ps)                store 10 (ps)
=============================  =========================  ===========================
parser                         -158.4 (``second_shift``)  -306.2 (``u_scan.head[4]``)
copy assembler                 -207.8                     -224.6
planner                        -152.7 (``win_rd_row``)    -140.4 (``plan_store_load``)
window sources                 +6.8                       -21.9
=============================  =========================  ===========================

The design's worst path into ``u_scan.head[4]`` (-145.3 ps) has no full
adder, so synthesis of the larger flat netlist mapped the unchanged parser
path differently, and that path, not the store's own logic, is what the
repair gave up on. The planner's worst path is no worse than the design's.
Neither the repair's settings nor the parser's mapping were changed in this
round, and no further placement was run.

Function checks
---------------

``signoff run ... --only design,bench,coverage,mutants`` on the prototype at
depth 16 passed: bench 16 of 16, lines 97.68%, branches 97.71%, mutants 28 of
30 and 19 of 20 in control logic. The three survivors lie outside the copy
engine and survive in the design too; both mutants placed in the store logic
were caught. The unit bench passes with new cases for a full store, a reload
in the cycle after a release (669 of them), stored B matches that go on as A
(85) and aborts with busy entries.

Review
------

The store's specification text was reviewed before the RTL from the
requirements and the specification alone, with a cycle model of the planner
built for the review. Its findings and how they stand:

======  ========  ===============================================================  ==============================
id      severity  finding                                                          state
======  ========  ===============================================================  ==============================
SS-1    serious   Commands holding an entry were read again into the buffer.       settled in RTL and text
SS-2    serious   Masks from the intake compares did not keep entries busy.        settled in RTL and text
SS-3    serious   Port 1 could read a bank of the store read.                      settled: the store waits for
                                                                                   port 1's candidates
SS-4    serious   The low pair alone blocks store reads behind a bank 1 write.     settled: high pair taken
SS-5    moderate  The depth derivation counted cycles twice; 10 serves as 16.      text corrected, measured
SS-6    moderate  The bank-bound text was stale.                                   text and bench corrected
SS-7    moderate  Size and timing were not updated.                                synthesis figures in text;
                                                                                   layout open
SS-8    moderate  The entry number must follow a command that moves.               settled in RTL and text
SS-9    minor     No rule kept the intake queue from overflowing.                  settled in RTL and text
SS-10   note      Free and reload hold by one cycle.                               stated in text
SS-11   note      Overwrite argument: 30 bytes, row r + 1, "written" defined.      stated in text
SS-12   note      Loads in flight across dec_abort.                                dropped by the flush
SS-13   minor     A stored B going on as A in the next row.                        settled by the mod-8 layout;
                                                                                   the mask part not examined
SS-14   note      The bound's 512-byte premise no longer holds.                    premise reworded, new bound
SS-15   note      The literal queue limits how far the intake reaches.             stated in text
SS-16   minor     Registered room lets the command queue hold two for a stretch.   stated in text
SS-17   minor     Intake compares miss a same-cycle read-ahead.                    forwarded tag, not measured
======  ========  ===============================================================  ==============================

The directed tests that the review proposed for SS-1 to SS-3, SS-8 to SS-12,
SS-15 to SS-17 were not written.

Outcome
-------

At depth 10 the store meets 16 on both bank 0 group streams (16.27 and
16.09), keeps every other section, and costs 7.6% more cells with the same
synthesis estimate as the design. It was not taken into the design in this
round. Placed on the present outline, it started the setup repair 78 ps
worse than the design, on a parser path that synthesis mapped through four
full adders in the larger netlist, and the repair stopped without gain (WNS
-262.8 ps).
The outline would also have to grow for 53.6% utilization, and the whole
flow, the stage margins and a sign-off run would follow.
The goal on the lowest decode figure stays pending until then. The changed
specification has not been reviewed again since the RTL settled SS-1 to SS-17,
and ``model/make_cases.py`` copies the two depths from the RTL by hand.

Not run: the clock tree, routing, sign-off timing and power, equivalence, the
four-state reset check and gate-level simulation of the prototype; the function
checks at depths 12 and 10; unit-bench seeds 2 and 3 on the final stream.
