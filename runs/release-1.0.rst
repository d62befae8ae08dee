Release 1.0: the layout of the RTL frozen at 6897de0
====================================================

The release is commit 5ec71bf. Its layout was built by ``make final
NUM_CORES=14`` on that commit: the stages up to detailed route came out
exactly as on 87933ca (the routed database has the same hash), and the final
stage's ECO now moves 58 output buffers to their pins ahead of the
transition repair (``runs/route-corner-eco.rst``). The layout has 159,495
cells, 53.4% over the L core of 83,659 um2, SLVT 22.4%, in a die of
113,603 um2.

The release run that this record closes on was made on commit bc86974, the
last commit that changes the design, its bench or its records before the
release notes; it has the layout of 5ec71bf and the bench of ab831b6 (next
section). The runs on 5ec71bf and ab831b6 follow it.

Release run on commit bc86974
-----------------------------

One command, alone on the machine, from a clean checkout of bc86974 beside the
locked limits, with the built layout of 5ec71bf copied into its own ``build``
folder, gave both the release verdict and every own check:

::

   make signoff NUM_CORES=14 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

Extraction took 22 minutes and the whole sign-off run 2 h 27 min, then the own
checks 29 minutes. The whole run's verdict under the release bars:

::

   PASS  lock, design, size, structure, placement, grid, coverage, crossings,
         equiv, lvs, bench (16 of 16), rtl, electrical (13 of 13), parasitics,
         slack (36 of 36), corners, power, macros, ir, exceptions (3 of 3),
         constrained (19 of 19), clocks (16 of 16), sdc (21 of 21), routing,
         gatesim (24 of 24), mutants, drc
   FAIL  goals        3 of 5 items passed
           fail bench_min_decode_bytes_per_cycle: 14.01 (at least 16) [open: ...]
           fail die_area_um2: 1.136e+05 (at most 97691) [open: ...]
   PASS  faults       7 of 7 items passed, 2300 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL lz4_append_engine (not signed off): 29 passed; failed: goals;
     not applicable: frozen, antenna, rebuilt, levels

Only the two goals on the pending list fail, as the release bars require for
an open item. The record now passes: every figure of the run equals
``runs/signoff.csv`` as the ``--record`` run on ab831b6 wrote it. The figures
are those of the earlier runs: setup +10.2 / +141.9 / +204.1 ps and hold
+21.7 / +14.5 / +11.5 ps in ``func`` at SS / TT / FF, shift setup +4,983.6 /
+5,131.9 / +5,214.0 ps, power 133.92 mW, static drop 1.61% (VSS), lines
97.55%, branches 97.59%, mutants 28 of 30 (the same four survivors), DRC 0 on
236 windows, and the bench's lowest decode figure 14.01. The command then
printed ``make signoff: a step failed``, for the sign-off step alone. Its own
checks all passed with the figures of the table below (rc-check +0.61% and
+0.40%, 53.4% and SLVT 22.4% of 159,495 cells, eight scan chains, xcheck,
check-views within +0.53 / -0.26 ps, and the same drift table), and the views
that it built are byte for byte equal to those of the run on ab831b6.

Runs on 5ec71bf and ab831b6
---------------------------

Both sign-off commands ran from clean checkouts of 5ec71bf beside the locked
limits, each with its own copy of the built layout (``build`` a link to a
folder of its own), side by side with four jobs each:

::

   make signoff NUM_CORES=14 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record
   signoff run signoff/lz4_append_engine.toml --release --out build/signoff/release -j 4

Sign-off's extraction and timing (``make extract``, the first step of
``make signoff``):

=============  ==========  ==========  ==========
mode, check    SS (ps)     TT (ps)     FF (ps)
=============  ==========  ==========  ==========
func, setup    +10.2       +141.9      +204.1
func, hold     +21.7       +14.5       +11.5
shift, setup   +4,983.6    +5,131.9    +5,214.0
shift, hold    +21.7       +14.5       +11.5
=============  ==========  ==========  ==========

The worst setup path at SS runs from ``u_copy.u_planner.a_rest_small`` to
``u_copy.u_planner.win_rd_row[16]``; the worst hold at FF is a scan path
between two bits of ``u_match.row_pair_q``.

Release run
-----------

::

   PASS  lock, design, size, structure, placement, grid, coverage, crossings,
         equiv, lvs, bench (16 of 16), rtl, electrical (13 of 13), parasitics,
         slack (36 of 36), corners, power, macros, ir, exceptions (3 of 3),
         constrained (19 of 19), clocks (16 of 16), sdc (21 of 21), routing,
         gatesim (24 of 24), mutants, drc
   FAIL  goals        3 of 5 items passed
         fail bench_min_decode_bytes_per_cycle: 14.14 (at least 16) [open: ...R4-5]
         fail die_area_um2: 1.136e+05 (at most 97691) [open: ...]
   PASS  faults       7 of 7 items passed
   FAIL  record       13 of 14 items passed
         fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
         excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL lz4_append_engine (not signed off): 28 passed; failed: goals, record;
         not applicable: frozen, antenna, rebuilt, levels

Under the release bars an item on the pending list fails, so the two goals
fail here where a plain run would read them as open.

The four timing-audit checks were judged on this layout for the first time.
With ``patience = 3`` the audit sessions of ``func`` and ``shift`` at SS took
about 82 minutes each (06:14 to 07:36), beside the other run; the 60-minute
time-out of the earlier run had stopped them.

Figures of the run: power 133.92 mW on the workload at TT, setup +10.2 ps (SS), hold +11.5 ps (FF), 1,891,400 um of signal wire, cell area 21,541 um2; mutants 28 of 30 and 18 of 20 in control logic
(survivors: the match finder's age stop twice, the control's in_decode
qualifier, bit 2 of the parser's free literal count); static drop 1.33% on
VDD (9.28 mV) and 1.61% on VSS (11.3 mV); DRC on 236 of the die's 1,176
windows.

``make signoff``
----------------

Its first step, ``make extract`` (sign-off's extraction and slack, four jobs),
gave the table above. Its whole sign-off run passed lock to power in the same
way as the release run, and was then stopped by the kernel for lack of memory
58 minutes in (``Out of memory: Killed process ... (python3)``, 10.6 GB
resident), while the release run's own process held 10 GB beside it. The
README's note that the whole run needs about 36 GB held: two runs of four jobs
each do not fit in 48 GB. The command went on with the own checks, which all
passed, and ended with ``make signoff: a step failed``. No plain whole run
was made again in this round, so ``runs/signoff.csv`` keeps the figures of
the whole run on the 87933ca layout; the release run's ``record`` check
compares them with this layout.

==============================  ==========================================================
own check (``make signoff``)    result
==============================  ==========================================================
``make check-abstract``         pass (467 signal pins; 34 on the notch's west edge, 32 on
                                its south edge)
``make rc-check``               pass: median +0.61% net capacitance, +0.40% path delay
                                over the 1,000 worst setup paths
``make check-floorplan-final``  every target passes; 53.4% over the L core of 83,659 um2,
                                SLVT 22.4% of 159,495 cells
``make scan-shift-final``       8 chains of up to 3,043 flip-flops, pass
``make xcheck``                 pass
``make check-views``            pass: largest differences +0.53 ps (safe side) and
                                -0.26 ps (unsafe side), stand-alone SDCs within bounds
``make drift``                  margins derived 0, 7 and 1 ps for setup at placement,
                                clock tree and global route, 2 ps for hold (committed 6,
                                21 and 4 ps)
==============================  ==========================================================

Drift table (``make drift``, sign-off slack minus the stage's, over the
endpoints within 50 ps of the stage's worst):

=============  =====  ======  =====  =====  ======  ======
stage          check  worst   count  P10    min     margin
=============  =====  ======  =====  =====  ======  ======
placement      setup  -44.9   218    +30.1  +20.3   0
clock tree     setup  +4.8    2147   -6.6   -26.6   7
global route   setup  +1.0    2254   -0.4   -17.7   1
clock tree     hold   +14.0   38442  -1.2   -40.2   2
global route   hold   +13.6   38435  -1.1   -40.6   2
=============  =====  ======  =====  =====  ======  ======

The SRAM clocks arrive 4.8 to 28.6 ps ahead of the mean of their input
registers (the flow's final report). The flow inserted 11,451 hold buffers,
and the final netlist has 14,795 delay cells.

``make signoff`` on commit ab831b6
----------------------------------

Commit ab831b6 adds the R4-6 section to the bench (a second listed miss of
the read-ahead depth) and changes nothing in the RTL, constraints or flow, so
its layout is that of 5ec71bf. ``make signoff`` ran alone on a clean checkout
of ab831b6 beside the locked limits, with the built layout copied in and the
views deleted, so that the command built them again:

::

   make signoff NUM_CORES=14 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

It ended with ``make signoff: every step passed`` after 3 h 20 min (extraction
29 min, the whole run about 2 h 25 min, then the own checks). The whole run's
verdict:

::

   OPEN  goals        3 of 5 items passed, 0 s
           fail bench_min_decode_bytes_per_cycle: 14.01 (at least 16) [open: ...]
           fail die_area_um2: 1.136e+05 (at most 97691) [open: ...]
   PASS  faults       7 of 7 items passed, 1723 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lz4_append_engine (not signed off): 28 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, levels, record

Every check but goals passed, with the same figures as the release run:
the timing audit (clocks 16/16, sdc 21/21, constrained 19/19, exceptions 3/3,
all within 6,688 s), slack 36/36 with setup +10.2 ps at SS and hold +11.5 ps
at FF, electrical 13/13, routing, drc, lvs, equiv, rtl, gatesim 24/24,
coverage, mutants (the same four survivors), power 133.92 mW and IR. Only the
two pending goals are open. ``runs/signoff.csv`` was written by this run and
now holds the timing audit's four figures (212 excepted endpoints, 8
exceptions, 10.909 ns of max delays, 90,492 timed endpoints), and the hold
figure of this layout (0.011505 ns).

The own checks of the command gave the same results as in the table above:
``make rc-check`` +0.61% net capacitance and +0.40% path delay,
``check-floorplan-final`` 53.4% and SLVT 22.4% of 159,495 cells,
``scan-shift-final`` 8 chains, ``xcheck`` pass, ``check-views`` pass (largest
+0.53 ps and -0.26 ps), and ``make drift`` the same drift table. The views
that ``make views`` built in this checkout are byte for byte equal to those of
the release build.

Not run
-------

DRC was judged only on the windows that sign-off draws. On 5ec71bf, the
``record`` check of the release run failed because the timing audit, judged
for the first time since the record was written, gave four figures that
``runs/signoff.csv`` did not hold. The whole run on ab831b6 wrote them, and
the release run on bc86974 passed the record. Every one of the seven planted
faults turned its check from pass to fail, in all three runs.
