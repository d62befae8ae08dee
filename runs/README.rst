Runs
====

Each row is one run of the flow, at the slow corner with ideal clocks until
the clock tree exists, and by the flow's own extraction once routed, unless
the row names a sign-off run. DRC counts before the sign-off rows are the
router's. Records of the runs that decided something are beside this file.
``signoff.csv`` holds the figures of the recorded sign-off run; it is written
by ``make signoff SIGNOFF_ARGS=--record`` and committed as written.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - placed cells / cell area
     - record
   * - first placement of the full RTL
     - detailed placement
     - -222.4
     - -67,995
     - -10.3
     - not routed
     - not routed
     - 118,882
     - place-setup-repair
   * - setup repair after detailed placement
     - detailed placement
     - +16.3
     - 0
     - -9.1
     - not routed
     - not routed
     - 117,307
     - place-setup-repair
   * - SLVT pulled back to 22%
     - detailed placement
     - +25.7
     - 0
     - -9.1
     - not routed
     - not routed
     - 99,504
     - place-slvt-share
   * - ``make ci`` on 2215b20
     - detailed placement, equivalence, early sign-off
     - +20.1
     - 0
     - -15.5
     - not routed
     - not routed
     - 99,109 / 14,167 um2 (macros 22,906 um2)
     - this table
   * - clock tree, SRAMs on the register tree
     - clock tree and repair
     - +14.5
     - 0
     - +10.0 (fast)
     - not routed
     - not routed
     - 101,576
     - cts-sram-clocks
   * - global route with no track reserve
     - global route
     - -19.6
     - -19.6
     - +10.0
     - 0
     - not routed
     - 101,576 and 5,371 hold buffers in all
     - route-global-congestion
   * - detailed route with a 20-minute limit
     - detailed route, not closed
     - +5.2 (sign-off extraction of the trial)
     - not extracted
     - +6.1 (fast)
     - 0
     - 4,607 and 1 open
     - same
     - route-detailed-corner, final-trial-open-route
   * - first route on the 382.8 x 255.2 um outline, density 0.60
     - detailed route, not closed
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 1,186
     - 99,403 after the tree
     - route-fixed-outline
   * - density 0.45, candidate pins on tracks 0.1 um inside the notch, register-file view
     - detailed route, not closed
     - not kept
     - not kept
     - not kept
     - 0
     - 7
     - not kept
     - route-fixed-outline
   * - macro gaps of 0.48 um
     - detailed route, closed
     - +38.8 (flow's extraction)
     - 0
     - +8.6 (fast, flow's extraction)
     - 0
     - 0
     - 103,048
     - route-fixed-outline
   * - second whole sign-off run (commit 1a71dca's layout)
     - sign-off
     - +40.8
     - 0
     - +7.8 (FF)
     - 0
     - 0 (203 of 1,014 windows)
     - 14,740 um2 of cells
     - signoff-first-whole-runs
   * - ``make signoff`` on commit 36f541d, recorded on 7f9f0b0: SIGNOFF PASS
     - sign-off
     - +43.0 (SS)
     - 0
     - +2.3 (FF)
     - 0
     - 0 (203 of 1,014 windows)
     - 104,559 / 14,819 um2
     - signoff-release
   * - ``make views`` and ``make check-views`` on the signoff-release layout
     - hand-off views, read back
     - same layout
     - same layout
     - same layout
     - same layout
     - same layout
     - same layout
     - views-check
   * - copy engine: shared reads, ring of eight rows, read-ahead (worktree on 791324d)
     - detailed placement
     - +15.4
     - 0
     - -13.2
     - not routed
     - not routed
     - 107,527 (95,946 synthesized)
     - decode-copy-offsets
   * - fitted RC table, rebuilt from the floorplan; sign-off of parasitics and slack only
     - sign-off, parasitics and slack
     - +24.0 (SS)
     - 0
     - +9.0 (FF)
     - 0
     - 0 (router)
     - 105,004
     - rc-table
   * - fitted RC table, no stage margins (sign-off ``--only slack``)
     - sign-off timing
     - +24.0 (SS)
     - 0
     - +9.0 (FF)
     - not read
     - 0 (router)
     - 105,004
     - stage-margins
   * - fitted RC table, setup margins 6, 21 and 4 ps (sign-off ``--only slack``)
     - sign-off timing
     - +26.5 (SS)
     - 0
     - +8.9 (FF)
     - not read
     - 0 (router)
     - 105,299
     - stage-margins
   * - copy engine: repeats of bytes of the chunk for both matches (worktree on 2a8756a)
     - detailed placement
     - +23.0
     - 0
     - -7.9
     - not routed
     - not routed
     - 120,147 (105,426 synthesized)
     - decode-copy-offsets
   * - four-entry read-ahead, outline 412.8 x 275.2 um (commit 678feb9)
     - sign-off (stopped before its verdict)
     - +8.2
     - 0
     - +11.3 (FF)
     - not read
     - 0 (router)
     - 159,277 (124,709 synthesized)
     - release-1.0
   * - rebuild of the 678feb9 flow on a new machine (deeb7ec)
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 3 tracks over after the first global route; the corner gcell 24 wires on 18 tracks
     - 28, then 20 after the hook's first round
     - 159,484
     - route-corner-eco
   * - corner box at half capacity, transition ECO (87933ca)
     - final
     - +2.5 (-1.1 before the ECO)
     - 0
     - +12.6 (FF; +12.7 before)
     - at the corner box only
     - 0 (router, and both ECO routes)
     - 159,496
     - route-corner-eco
   * - the same layout, sign-off's extraction (``make extract``)
     - sign-off timing
     - +10.2 (SS)
     - 0
     - +12.2 (FF)
     - not read
     - not read
     - 159,496
     - release-1.0
   * - whole sign-off run with ``--record`` (e93892b, layout of 87933ca)
     - sign-off, SIGNOFF FAIL (timing audit timed out; goals and faults open)
     - +10.2 (SS)
     - 0
     - +12.2 (FF)
     - not read
     - 0 (routing and DRC pass)
     - 159,496 (124,699 synthesized)
     - release-1.0
   * - ``make signoff`` with ``--record`` (ab831b6, layout of 5ec71bf)
     - sign-off, SIGNOFF OPEN (28 passed; goals open on the two pending items)
     - +10.2 (SS)
     - 0
     - +11.5 (FF)
     - not read
     - 0 (routing and DRC pass)
     - 159,495 (124,699 synthesized)
     - release-1.0
   * - ``make signoff`` with ``--release`` (bc86974, layout of 5ec71bf)
     - sign-off, SIGNOFF FAIL under the release bars (29 passed; goals fail on the two pending items)
     - +10.2 (SS)
     - 0
     - +11.5 (FF)
     - not read
     - 0 (routing and DRC pass)
     - 159,495 (124,699 synthesized)
     - release-1.0
   * - read-ahead prototype of eight entries, outline 412.8 x 275.2 um (branch from 5ec71bf)
     - detailed placement
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 156,220 (138,387 synthesized), 54.2%
     - read-ahead-prototype
   * - the same at the outline 421.2 x 280.8 um sized for it
     - detailed placement, stopped
     - -59.6
     - -8,333
     - -8.3
     - not routed
     - not routed
     - 161,260, 52.6%
     - read-ahead-prototype
   * - source-store prototype at a depth of ten, outline 412.8 x 275.2 um (branch from bc86974)
     - detailed placement, repair stopped
     - -262.8
     - -347,697
     - -8.4
     - not routed
     - not routed
     - 161,681 (134,137 synthesized), 53.6%
     - source-store-prototype
   * - the same netlist synthesized with a 5% derate on register paths (134,919 cells)
     - detailed placement
     - +13.8
     - 0
     - -8.3
     - not routed
     - not routed
     - 155,720, 53.6%
     - synthesis-derate
   * - source store in the design, outline 418.8 x 279.2 um (``make final NUM_CORES=14`` on 6b854f9)
     - final
     - -0.9 (flow's extraction; +13.9 at placement)
     - -2.5
     - +10.2 (FF)
     - 1,559 tracks over after global route (1,823 on the 5ec71bf layout), 0 edges short of tracks
     - 0 (router)
     - 157,763 placed, 52.4%
     - synthesis-derate
   * - read-ahead guard of SS-18 (``make final NUM_CORES=14`` on 89d667e)
     - final
     - -0.3 (flow's extraction; -7.5 at placement, -10.3 before the ECO)
     - -0.4
     - +10.3 (FF)
     - not read
     - 0 (router)
     - 134,371 synthesized
     - synthesis-derate
   * - ``make signoff`` with ``--record`` (d19f9e3, layout of 89d667e)
     - sign-off, SIGNOFF FAIL (27 passed; goals open on the die area; faults fail because the views check fails on the clean layout)
     - +6.3 (SS)
     - 0
     - +11.3 (FF)
     - not read
     - 0 (routing and DRC pass)
     - 172,823 (134,371 synthesized)
     - signoff-source-store
   * - store read as an AND-OR, M7 pairs at the fixed offset (``make final NUM_CORES=14`` on 75b8f39)
     - final
     - -2.3 (flow's extraction; -29.3 at placement, -73.1 before the ECO)
     - -9.2
     - +10.5 (FF)
     - 1,385 tracks over after global route, 0 edges short of tracks
     - 0 (router)
     - 155,557 placed, 174,526 final (134,899 synthesized)
     - ir-hash-strap (not taken: the M7 pairs miss the hash macros)
   * - M7 pairs from the hash macros' edge (``make final NUM_CORES=14`` on f39b7c2)
     - final
     - -6.9 (flow's extraction; +2.4 at placement, +7.3 after the tree, 0.0 at global route, -15.5 before the ECO)
     - -7.7
     - +12.1 (FF)
     - 1,702 tracks over after global route, 0 edges short of tracks
     - 0 (router)
     - 157,324 placed, 52.3%
     - ir-hash-strap
   * - ECO timing rounds repeated (``make final NUM_CORES=14`` on 94a6026, from the routed database of f39b7c2)
     - final
     - +3.8 (flow's extraction)
     - 0
     - +12.0 (FF)
     - as above
     - 0 (router)
     - 172,506 final
     - route-corner-eco
   * - ``make signoff`` with ``--record`` (clean checkout of f2f26d2, layout of f39b7c2 and 94a6026)
     - sign-off, SIGNOFF OPEN (28 passed, faults 7 of 7 among them; goals open on the die area alone)
     - +12.4 (SS)
     - 0
     - +12.4 (FF)
     - not read
     - 0 (routing and DRC pass)
     - 172,506 (134,889 synthesized)
     - signoff-store-merged
   * - token parser mends with the adding step's chunk before the full sum (``make final NUM_CORES=14`` on fef62f7)
     - final
     - -28.5 (flow's extraction; -205.0 at placement, -33.1 after the tree, -37.1 before the ECO)
     - -2,179
     - +8.8 (FF)
     - not read
     - 0 (router)
     - not read
     - parser-offset-bubbles
   * - chunk taken off the sum's low bits (``make final NUM_CORES=14`` on ec676b3)
     - final
     - +3.8 (flow's extraction; +12.9 at placement, +10.8 after the tree, -16.8 before the ECO)
     - 0
     - +10.9 (FF)
     - 7,555 tracks over 115% after global route, 0 edges short of tracks
     - 0 (router)
     - 157,789 placed, 52.39%; 174,870 final
     - parser-offset-bubbles
   * - ``make signoff`` with ``--record`` (clean checkout of b3482cd, layout of ec676b3)
     - sign-off, SIGNOFF OPEN (28 passed, faults 8 of 8 among them; goals open on the die area alone)
     - +10.6 (SS)
     - 0
     - +8.1 (FF)
     - not read
     - 0 (routing and DRC pass)
     - 174,870 (134,957 synthesized)
     - signoff-parser
