Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan and the
requirements added cases R2-1 to R2-5. The decode changes after the RTL
freeze were reviewed in the same way from the requirements and the changed
specification, and the copy engine's cases are R3-2 to R3-10 (the parser's are
listed with their own numbers). The four-entry read-ahead of the copy engine,
added after that, was reviewed from the requirements and the changed
specification alone, which gave R4-1 to R4-5. A deeper read-ahead, tried for
R4-5 and not taken into the design (see the run record of the read-ahead
prototype), was reviewed in the same way, and its first case applies to the
design as it stands, so it is entered here as R4-6. The intake queue and
source store that close R4-5 and R4-6 were reviewed from the requirements and
the changed specification alone, before the RTL was written, which gave SS-1
to SS-17, and the unit testbench written for those cases then found SS-18.
The equivalence check of the store's placed netlist gave no answer, and its
cause is entered as SS-19. Two token parser defects seen at the ports of the
RTL frozen at cb7df46 are TP-1 and TP-2. Each row gives the failing case, its
severity, the fix that is now in the specification, and the bench run or flow
run that covers it. Bench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - One sequence a cycle with 16-byte copy paths gives 10.7 bytes a cycle
       on alternating (4, 4) and (4, 20) sequences and about 14 on geometric
       lengths, below the required 16. A mix without tokens over 16 bytes hid
       this.
     - serious
     - Two sequences a cycle in the parser and the copy engine, two window
       read ports and 32 output bytes a cycle. A match that continues uses the
       rows already read.
     - ``test=workload`` prints ``decode_bytes_per_cycle`` against the goal of
       16; ``test=alternating`` checks both alternating cases.
   * - DR-2
     - New data or a decode whose length is not a multiple of 32 leaves its
       last row in the accumulator. Lookups wait for bytes that never come,
       and the rehash reads stale bytes.
     - serious
     - At the end of the decode and at ``new_tlast`` the last partial row is
       read, merged and written, and the last lookups cap the verify length at
       the bytes left.
     - ``test=lengths``
   * - DR-3
     - Appends run ahead of the lookups, so a way 65,534 bytes back can be
       verified against bytes already overwritten, or at offset 0.
     - serious
     - Appends are held to 64 bytes ahead of the oldest unfinished lookup, and
       ways with offset 0 or above 65,472 are dropped.
     - ``test=reach``
   * - DR-4
     - After the window wraps, a match at offset 65,530 reads bytes of the
       row being filled. Forwarding that row whole returns unwritten bytes in
       place of the history still in the SRAM.
     - serious
     - The partly filled row is forwarded byte by byte, and bytes not yet
       produced come from the SRAM.
     - ``test=reach`` (offsets 65,505 to 65,535 after the wrap)
   * - DR-5
     - A format error stops the parser with most of the packet left in the
       DMA. After a core reset alone in mid-packet the parser takes literal
       bytes as a block size word.
     - serious
     - On an error the parser drains up to ``cmp_tlast``. The interface
       specification states that a core reset loses the packet, and the
       engine has drain commands.
     - ``test=errors``, ``test=resets``
   * - DR-6
     - Synchronously reset ready and valid flops stay high in the first reset
       cycle, so a beat or record is handed over and lost.
     - minor
     - The three handshake outputs are gated by the synchronized reset.
     - ``test=resets`` asserts no handshake during the internal reset.
   * - DR-7
     - With the die equal to the bounding box, the abstract covers the notch
       and sign-off reads 39% utilization against the L's 52%.
     - serious
     - The notch is kept free (rectilinear die or blockages on every layer),
       the hand-off LEF is an L, utilization over the L comes from our own
       script, and the die-area goal is the bounding box's.
     - Floorplan check in CI (``make check-floorplan``); the LEF check comes
       with the hand-off views.
   * - DR-8
     - The plan allowed 0.84 ns of logic a cycle, but a scan flip-flop's
       clock-to-output and setup leave about 0.72 ns.
     - minor
     - Budget restated, and the parser loop and hash multiply are pipelined
       to it.
     - Placed timing at the slow corner with scan flip-flops, in the
       placement run record.
   * - DR-9
     - Sign-off adds the locked macro power to the macro's own Liberty power,
       so each SRAM counts about 8 mW.
     - minor
     - No change: the analysis is then at least as severe as required. The
       documents state the figures used.
     - The IR-drop run record, once the block is routed.
   * - DR-10
     - The locked cell ceiling of 100,000 lets a netlist twice the planned
       size pass, and no lock holds the SLVT share.
     - minor
     - The lock stays a ceiling. Placed cells against 50,000 and the SLVT
       share are measured by our own script.
     - Floorplan check in CI fails above 25% SLVT.
   * - R2-1
     - After a failed decode, a ``new_`` packet already offered for the
       failed run is taken by the next run's match phase.
     - serious
     - ``DRAIN_NEW`` discards ``new_`` beats up to ``new_tlast``, and the
       interface specification tells software to use it after a failed run.
     - ``test=errors`` (two runs around a decode error)
   * - R2-2
     - A reset synchronizer with an asynchronous clear would drop the ready
       and valid outputs between clock edges, inside the neighbours' setup
       window.
     - serious
     - Both edges of each reset are synchronized by plain flip-flops, and the
       outputs change only on ``core_clk``.
     - ``test=resets``; the reset crossing check of sign-off.
   * - R2-3
     - Fifteen (1, 4) sequences and one (1, 180) sequence average 8 bytes a
       token but give 13.5 bytes a cycle if one match copies only 16 bytes a
       cycle.
     - serious
     - One match copies up to 32 bytes a cycle, short offsets included.
     - ``test=alternating``
   * - R2-4
     - With a history that does not end on a beat boundary, the 64-byte lead
       counted on accepted bytes blocks the beat that would complete the row
       a lookup waits for.
     - serious
     - The lead is counted on rows written, and the bytes of a beat beyond
       the row it completes wait in the new-data buffer.
     - ``test=lengths`` (history ends at every residue mod 16)
   * - R2-5
     - A packet that ends inside a block leaves the parser waiting, or it
       decodes the next packet as the rest of the block.
     - serious
     - Error code 4, and no drain when the ``cmp_tlast`` beat was already
       taken.
     - ``test=errors`` (truncation at every point of a sequence)
   * - R3-2
     - Fifteen (1, 4) and one (1, 180) with each offset drawn from 256k + 32 to
       256k + 40 decode at about 15.2 bytes a cycle by the specification's own
       rules. The stream is not bank-bound.
     - serious
     - Not fixed. The one-pair read-ahead lifts the 32 to 64 draw to 16.96 in
       the testbench, but 32 to 40 needs a read-ahead of several rows fed by a
       deeper command queue. Listed in the specification with its figure.
     - ``test=offsets``, sections at 256k + 32 to 64 (16.96) and 256k + 32 to
       40 (15.63, below 16).
   * - R3-3
     - The bank-defeating group takes 41 cycles against its bound of 33, with
       bank 0 idle in 8 of the 11 cycles of its long match.
     - serious
     - Not fixed, same cause as R3-2. The floor stays the design's derivation
       (44 cycles a group, 11.6 bytes a cycle) and the figure is reported
       against the bound of 15.5.
     - ``test=alternating``, bank defeat section.
   * - R3-4
     - The specification tested B's first source byte against the chunk, so
       (1, 4) pairs at offset 7 to 9 and (1, 4) with (1, 180) at 7 to 31 would
       read bytes of the chunk that no source supplies.
     - serious
     - The RTL already tests B's last source byte over its whole match. The
       specification now states that test with a worked example.
     - Copy engine unit bench, case ``short`` (offsets 6 to 31, byte by byte).
   * - R3-6
     - The group at a constant offset of 1 to 9 decodes at 12.15 to 12.18
       (15.97 at 9), because each B that reads its own chunk waits.
     - serious
     - Fixed. Both matches of a chunk may repeat bytes of the chunk, and the
       lane control registers a source for every chunk byte, so the assembly
       stage keeps one select a byte. B waits only when it reaches bytes that
       A repeats at another offset. The group gives 19.69 or more at every
       offset from 1 to 31.
     - ``test=offsets``, R2-3 at offsets 1 to 31; copy engine unit bench, cases
       ``short`` and ``repeat`` (byte by byte) and ``nearby`` (floor on every
       decode).
   * - R3-7
     - Two commands a chunk give (1, 4) streams 10 bytes a cycle and (0, 4)
       streams 8, against the rule that every stream not bank-bound reaches 16.
     - serious
     - The specification states the requirement's condition (sequences of 16
       bytes or more on average) and the bound of 2L bytes a cycle for shorter
       sequences, which are outside the requirement.
     - Testbench sections hold only streams of 16-byte sequences or longer to
       16.
   * - R3-8
     - Figures disagreed: about 18 in the budget against 19.7 for the group,
       and one extension byte for the (1, 356) instead of two.
     - minor
     - Corrected.
     - Not applicable.
   * - R3-9
     - The planner's one-cycle loop had no timing budget.
     - minor
     - The timing budget describes the loop and gives its placed slack, 17 to
       19 ps at SS.
     - Placement run in the decode-copy-offsets run record.
   * - R3-10
     - Size and utilization were not re-derived after the change.
     - minor
     - Measured on the placed layout: 107,527 cells and 53.7% over the L.
     - Floorplan check on the placed layout.
   * - R3-1
     - Literal-length extension bytes taken one a step give about 240 input
       bubbles on a 64 KB literal-only block, against the two a block that
       the specification lists.
     - serious
     - The header step takes up to four extension bytes, and longer lengths
       are counted 16 bytes a step and added in one step of their own. A
       65,536-literal block now shows one bubble.
     - ``test=lengths`` (literal-only blocks of 4,096 to 65,536 literals,
       (300, 4) and (1000, 4) blocks)
   * - R3-5
     - The specification did not bound the open and chunk steps by the
       block's end, so a literal run declared longer than its block could
       push bytes of the next block and report its error late.
     - serious
     - The RTL already bounds them, and the specification now says so: a
       run whose literals exceed the block's bytes is error 3 before any
       chunk is taken.
     - ``test=errors`` (runs declared 1, 10 and 50 bytes longer than their
       block); parser unit bench, overrun cases
   * - R3-8
     - Figures of the parser section disagreed (the close's end, the start of
       the second literal run, a held count of 64).
     - minor
     - Corrected in the text.
     - none needed

Changes after the first full pass
---------------------------------

The changes made after the first full pass (decode throughput on every
stream, SRAM clocks by arrival, the RC table and the stage margins) were
reviewed twice before their RTL and scripts. The plan's own review gave
DR-11 to DR-17. A second review had only the requirements and the changed
specification and worked concrete streams through it; its findings are
F-1 onwards.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-11
     - Holding every stream to 16 bytes a cycle is impossible for a stream
       whose short matches read many lines of one bank. Thirty-one (1, 4)
       sequences reading 31 lines of bank 0 and one (1, 356) give 512 bytes
       from 130 compressed bytes but need at least 33 cycles of bank 0, so
       no scheduler exceeds 15.5 bytes a cycle.
     - serious
     - The specification derives the bank bound and defines the bank-bound
       class. Such a section is held to its bound from above and to the
       design's own figure from below, and every other stream to 16.
     - ``test=alternating`` (bank defeat section); ``test=offsets`` (every
       bank distance, 100, 296, 1,000), ``test=reach`` (40,000)
   * - DR-12
     - A window write buffer would not cure the loss at constant offsets.
       At offset 296 the two sequences of a chunk read sources 5 bytes
       apart, and in 30 of 32 byte alignments their row pairs share a bank,
       so the second one waits (about 12.2 bytes a cycle predicted, 12.9
       measured).
     - serious
     - The second sequence takes its bytes from the first one's row pair
       when its source lies in it. Stall counters on the failing streams
       confirmed the cause before the change.
     - ``test=offsets``, ``test=reach``
   * - DR-13
     - A split at r = 1 leaves (200, 5) sequences (16.08 allowed) and
       (33, 8) sequences with almost no room, and a bubble share could hide
       a miss.
     - serious
     - One rule, at least min(16, 16r) with r over every compressed byte,
       and below r = 1 only the input bubbles that the specification lists.
     - ``test=alternating`` ((33, 8), (200, 5), (200, 4)); ``test=lengths``
   * - DR-14
     - Margins taken from the tail of per-endpoint drift would be set by
       useful skew, because registers pulled early by the tree lose about
       120 ps between ideal-clock placement and sign-off by design. Hold at
       placement is read with ideal clocks.
     - serious
     - Drift is taken over endpoints near-critical at each stage, with the
       tree's final arrivals applied at placement, at a named percentile.
       The hold margin comes from the stages after the tree only.
     - the drift table of the confirming run
   * - DR-15
     - The outline rule named no netlist: utilization over the L is 49.1%
       synthesized, 51.8% placed and 52.8% final on the first freeze.
     - serious
     - Cell area after the placement repair, with taps and macros, over the
       L core of the outline under test. A new outline is placed and
       measured again.
     - the floorplan check of the new freeze
   * - DR-16
     - The 3% path-delay figure passes even with the unfitted estimate, and
       the placement estimate takes only one horizontal and one vertical
       value.
     - minor
     - The net-delay error is reported too, and the table is reduced to
       horizontal and vertical values by the routed layer mix.
     - the correlation report of the final run
   * - DR-17
     - The 6 ps hold allowance rests on a figure from this kit, not from a
       run on this block.
     - minor
     - It stays as an allowance for integration, and the views check
       measures the views' own error on this block.
     - the views check
   * - R4-1
     - An entry read as a high pair (rows *t*, *t* + 1 for a source in row
       *t* + 1) after the write of row *t* + 2,048 was never cleared, and its
       13-bit tag is hit again 8,192 rows later with stale bytes. It needs a
       decode longer than 256 KB.
     - serious
     - The valid bit is also cleared by the write of row *t* + 2,049, and it
       is set with the tag in the plan cycle.
     - unit bench case ``lap`` (two decodes of about 316 KB): 86 high pairs,
       one of whose rows a command named again a lap later, with correct
       output. A high pair read after the
       write of row *t* + 2,048, the case of the second clear, was not
       reached by any stream built for it
   * - R4-2
     - Two mask compares could write one bit with different tags in a cycle,
       and an entry named only by an inbox command counted as free.
     - serious
     - An entry named by any mask that a plan may still use, inbox commands
       and the compares of A's and B's moved source included, is not free,
       so a load never clears a mask bit.
     - unit bench cases ``ahead`` and ``clustered``, ``test=offsets`` (byte
       checks)
   * - R4-3
     - The text used "loaded" both for the data load and for the mask
       compare, which allowed one command to be read ahead several times.
     - minor
     - The new tag is compared in the cycle after the read-ahead, with the
       tag forwarded, and the candidate test uses those marked masks.
     - unit bench case ``ahead``
   * - R4-4
     - The bank-defeating group takes 39 cycles against its bound of 33
       (13.1 against 15.5 bytes a cycle by the rules).
     - serious
     - The source store lets bank 0 read sources for commands beyond the
       four queued ones during the long match, so the group takes about 34
       cycles. The bound now subtracts the reads that the four row-pair
       entries can save and those made during the lead-in, and the stream
       reuses a line only after 230 sequences (see the specification,
       Streams bound by one bank).
     - the bank-defeat section of ``test=alternating``: 15.72 against the
       bound of 15.91 and the floor of 11.6
   * - R4-5
     - Groups of 23 (1, 4) sequences on 23 lines of bank 0 and one (1, 284)
       at offset 8 are not bank-bound, yet decode at 14.2 to 14.8 bytes a
       cycle or less by the rules.
     - serious
     - An intake queue of ten commands behind the command queue, and a source
       store of ten 8-byte entries that port 0 fills with the source bytes of
       short matches in the intake queue (see the specification, Intake queue
       and source store).
     - ``test=offsets``, section "23 (1,4) on 23 lines of bank 0 and (1,284)
       at offset 8": 16.27 bytes a cycle, held to 16 (bank bound 19.4)
   * - R4-6
     - Groups of 31 (1, 4) sequences on 31 lines of bank 0 and one (1, 380)
       at offset 8, close to the largest group that the bank rule still holds
       to 16, need the read-ahead to carry a whole group's sources across the
       long match. Eight entries and an intake queue of six give 15.27 bytes
       a cycle, four entries 14.01.
     - serious
     - The source store of R4-5. Sixteen read-ahead entries and sixteen
       intake commands gave 16.95 but added 38% of cells and missed the clock
       by 124 ps in synthesis (run record of the read-ahead prototype).
     - ``test=offsets``, section "31 (1,4) on 31 lines of bank 0 and (1,380)
       at offset 8": 16.09 bytes a cycle, held to 16 (bank bound 21.9)
   * - SS-1
     - A command that already holds a store entry still qualified for a
       row-pair read-ahead once it reached the command queue, so port 0 read
       its source twice (a model of the text gave 14.46 bytes a cycle on the
       31-group stream).
     - serious
     - A command that holds a store entry is no read-ahead candidate, in the
       queue or at intake.
     - ``test=offsets``, both bank 0 group sections (16.27 and 16.09); the
       unit bench fails any read-ahead for a command that holds a store
       entry (none in any case)
   * - SS-2
     - The mask that a command takes from the compares at intake did not keep
       its entry from being loaded with another tag, so a moved command could
       name a reloaded entry and take wrong bytes.
     - serious
     - The intake head's masks are compared in the move cycle and count
       among the masks that keep an entry busy.
     - unit bench: every plan that uses an entry must take rows of the pair
       that the entry was read for, in every case
   * - SS-3
     - Port 1's read-ahead avoided only the banks of port 0's read-ahead, not
       those of a store read, so both ports could take one bank.
     - serious
     - A store read is made only when neither port reads ahead, and each
       port's qualification is its own test.
     - unit bench case ``write_wait``: B waited for a forced write 34 times,
       4 of them with port 1 reading ahead beside a store candidate, and the
       window's distinct-bank assertion never fired (the finding's exact
       banks cannot be steered from the stream)
   * - SS-4
     - A store read took the low pair only, so every ready write to the next
       bank blocked it (15.76 and 15.67 bytes a cycle on the group streams).
     - serious
     - The store read takes the high pair when the low one is blocked.
     - ``test=offsets``, both bank 0 group sections
   * - SS-5
     - The depth of 16 was not derived. The long match leaves bank 0 about
       six store reads, not ten.
     - moderate
     - The depth is derived again and measured at 16, 12 and 10. Ten gives
       the same throughput within 0.04 bytes a cycle for 8% fewer cells.
     - top bench at each depth; unit bench ``bank0`` (at most nine busy
       entries)
   * - SS-6
     - The text on streams bound by one bank still called both group
       streams misses of 16.
     - moderate
     - Rewritten. The ``offsets`` run holds both sections to 16.
     - ``test=offsets``
   * - SS-7
     - The size and timing budgets were not updated for the store.
     - moderate
     - Synthesized and placed, and the outline sized again (see the
       specification, Budgets and Floorplan).
     - the floorplan check and sign-off's timing of the final layout
   * - SS-8
     - The store entry number written in the plan cycle could be lost when the
       command shifts in that cycle, which would leave the entry busy.
     - moderate
     - The number moves with its command, and the command queue and A carry
       a store tag.
     - unit bench, every clock: the busy entries are exactly those named by
       A, the command queue and the intake queue, each once
   * - SS-9
     - No rule kept the intake queue from overflowing when the inbox moves as
       a whole.
     - minor
     - The inbox moves only when its remainder fits, and the parser is
       popped only when the inbox is empty or moves.
     - unit bench, every clock: at most 10 intake and 4 queued commands, and
       commands taken equal those completed and held; case ``store`` with
       1,889 cycles of a full intake queue with commands waiting
   * - SS-10
     - The free and reload timing holds with one cycle to spare, which the
       text did not state.
     - note
     - Stated: last use at plan *P*, reload planned at *P* + 1, loaded at the
       end of *P* + 4, read at *P* + 3.
     - unit bench ``store``: 669 reloads in the cycle after a release
   * - SS-11
     - The overwrite argument at offset 65,535 needed row *r* + 1 and a
       definition of a written row.
     - note
     - Both are in the text ("written" means a write issued in an earlier
       cycle).
     - unit bench case ``far``: 63, 56 and 58 store reads at offset 65,535
       with *s*\ [4:0] = 0, 25 and 31, output checked
   * - SS-12
     - A store read planned just before ``dec_abort`` or ``dec_start`` still
       loaded its entry after the clear.
     - note
     - The flush drops store loads in flight.
     - unit bench case ``restart``: each decode aborted 1 to 3 cycles after
       its third store read, with a load in flight, and the next decode
       started at once and checked (9 decodes)
   * - SS-13
     - A stored B whose match goes on as A can start in the next row, and the
       moved-source compares can keep buffer entries that A never uses.
     - minor
     - Entries are laid out by position mod 8, so the same entry serves A.
       The second part is not settled.
     - unit bench case ``split``: a stored (1, 8) B at *s*\ [4:0] = 28 after
       an A of 27 bytes, split 4 and 4, twice (the mask part is not
       examined)
   * - SS-14
     - The bank bound's premise (512 bytes outside the SRAM) no longer held,
       and the four row-pair entries could save reads on the bench's stream.
     - note
     - Premise reworded, and the stream and bound corrected (R4-4).
     - the bank-defeat section of ``test=alternating``
   * - SS-15
     - Intake commands keep their literals in the literal queue, so the store
       serves only streams of short literal runs.
     - note
     - Stated in the text.
     - ``test=offsets``, section "31 (8,4) on 31 lines of bank 0 and
       (1,163) at offset 8": 16.20 bytes a cycle, held to 16 (bank bound
       21.9). A probe in a copy of the bench counted the literal queue at
       up to 208 bytes and 74 store loads, against 80 bytes and about 728
       loads on the (1, 4) groups
   * - SS-16
     - Under registered room the inbox can go to the intake queue while two
       command-queue slots are free.
     - minor
     - Stated in the text.
     - no occupancy coverage
   * - SS-17
     - The intake compares missed a read-ahead made in the compare's cycle,
       which wastes a read.
     - minor
     - The new tag is forwarded to the intake head compares from the cycle
       after the plan.
     - unit bench count of read-aheads of rows already held by a valid
       entry: 0 in every case (reported, not held)
   * - SS-18
     - A queued command behind long matches (commands of 65,535 bytes) can
       lie more than 128 KB ahead of the output. The read-ahead's row test is
       modulo 8,192 rows, so it took the command's source row as written,
       read the old SRAM row and kept it valid, and a later command at a
       short offset took its bytes from that entry. Release 1.0's RTL
       (commit bc86974, four entries, no store) fails the same case in its
       own unit bench, with wrong bytes from a first match of 131 KB or more
       and none at 125 KB.
     - serious
     - A read-ahead waits until A and every command ahead of its candidate
       have less than 4,096 bytes left, as the store already did.
     - unit bench case ``lapped`` (140 KB, wrong bytes in row 4,395 before
       the fix) and the check in every case that a read-ahead takes only
       rows 2 to 2,049 rows behind the next row to write
   * - SS-19
     - Each port read its store entry as ``store_data[entry]``, ten entries
       indexed by a 4-bit number. Past the tenth the RTL gives x and the
       netlist some value, and the equivalence check of the placed netlist
       with the RTL gave no answer in 1,800 s, because it would first have to
       prove that numbers 10 to 15 never reach the read. Three older reads
       can pass the end of their array in the same way (token scan ring,
       token command queue, planner mark slot); the check settles those.
     - moderate
     - Each port reads its entry as an AND-OR over the ten entries, so that
       numbers 10 to 15 read zero in the RTL and in the netlist (commit
       cb7df46). The three older reads are left as they are.
     - ``make equiv`` in ``make ci`` (equivalent in 70 s on the placed
       netlist; runs/equivalence-store-read.rst)
   * - TP-1
     - When one step takes two whole sequences and the second one's match
       goes on past an extension byte of 255, the second offset was checked
       only with the command that ends the extension. An extension cut by the
       block's or the packet's end was reported as code 3 or 4 where the
       offset's code 1 or 2 was due.
     - moderate
     - The held sequence goes to the commit stage as a check-only entry in the
       step that reads it (commit dd9fdef).
     - ``test=errors`` (115 runs of bad offsets ahead of extension bytes of
       255; 17 failed before the change)
   * - TP-2
     - A literal length of 1,035 or more took three steps that take almost
       nothing with the close before it, so every such sequence inside a
       block cost input bubbles (77 against 8 on four blocks of twelve).
     - moderate
     - The header step reads up to 15 extension bytes, and the adding step
       takes the run's first chunk (commits dd9fdef, fef62f7 and ec676b3).
     - ``test=lengths`` (ten input-rate sections of long literal lengths and
       of literal-only blocks of 20,000 to 70,000 literals)
