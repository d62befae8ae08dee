Sign-off of the source store with its equivalence, views and grid fixes
=======================================================================

The layout was built by ``make final NUM_CORES=14``: floorplan to detailed
route on commit f39b7c2 (the RTL freeze of cb7df46, the M7 pairs over the
hash macros), and the ECO and final stage again on commit 94a6026 (repeated
timing rounds). The flow ended at +3.8 ps setup (TNS 0) on its own
extraction and +12.0 ps hold at FF, with 0 router violations. The sign-off
run was made on a clean checkout of commit f2f26d2, whose changes after
94a6026 are the pending list only, beside the locked limits, with that build:

::

   make signoff NUM_CORES=14 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

Extraction and its timing took 29 minutes, the whole sign-off run 3 h 8 min
(its faults check 40 minutes) and the own checks 26 minutes.

::

   PASS  parasitics, slack (36 of 36), lock, size, design (14 of 14),
         structure, placement, bench (16 of 16), grid, coverage, crossings,
         equiv (6 of 6), rtl (7 of 7), electrical (13 of 13), corners,
         macros, lvs, power, ir, gatesim (24 of 24), routing, mutants,
         exceptions (3 of 3), constrained (19 of 19), clocks (16 of 16),
         sdc (21 of 21), drc, faults (7 of 7)
   OPEN  goals        4 of 5 items passed
           fail die_area_um2: 1.1693e+05 (at most 97691) [open: 116,929 um2 ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lz4_append_engine (not signed off): 28 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, levels, record

Every check passes but the die-area goal, which stays in ``signoff/pending``.
The faults check, which failed on the earlier layout because the views check
failed with no fault planted, now passes: every own check passes on the clean
copy and fails on its planted fault.

==========================  =====================  =====================
figure                      this run               commit d19f9e3's run
==========================  =====================  =====================
setup, func, SS / TT / FF   +12.4 / +142.2 / +202.1  +6.3 / +138.6 / +190.7
hold, func, SS / TT / FF    +23.5 / +15.6 / +12.4  +25.3 / +17.1 / +11.3
shift setup at SS           +4,869.4 ps            +4,887.5 ps
synthesized cells           134,889                134,371
final cells                 172,506                172,823
utilization over the L      54.0% (52.3% placed)        53.9% (52.4% placed)
die area                    116,929 um2            116,929 um2
power on the workload, TT   136.4 mW               136.1 mW
static drop VDD / VSS       1.12% / 1.29%          2.60% / 1.29%
lines / branches            97.69% / 97.71%        97.69% / 97.71%
mutants (all / control)     28 of 30, 19 of 20     28 of 30, 19 of 20
bench, lowest held figure   16.07                  16.07
==========================  =====================  =====================

Power splits into 81.8 mW in the macros, 27.5 mW in the registers, 15.4 mW
combinational, 11.7 mW in the clock tree and 1.9 mW of leakage (estimates,
since the macros' views are typical only). The clock check puts the
``core_clk`` port registers within 29.6 ps of their mean arrival at SS
(limit 45.5 ps), 23.1 ps at TT and 19.0 ps at FF.

The own checks after the run all passed:

::

   rc check: PASS   global-route net capacitance median +0.62% (within 5%),
                    path delay median +0.01% over the 1,000 worst setup paths
                    (within 3%); net delay on the paths -4.80%
   check_floorplan  every item passes; 54.0% over the L core of 86,121 um2,
                    SLVT 20.8% of 172,506 cells
   scan_shift       8 chains, all 23,205 scan flops, done in 269 s
   XCHECK PASS      reset check passed
   check_views: PASS (0 failures)

The views check reads the Liberty models within +0.75 ps on the safe side
and -0.23 ps on the other, and the stand-alone SDCs equal to the mode's own
constraints at every port group (within 0.01 ps). The drift table derives
setup margins of 8, 9 and 8 ps at placement, clock tree and global route
and a hold margin of 2 ps, from the P10 of the drift over the near-critical
endpoints (640, 2,117 and 1,211 of them). The committed margins are 6, 21 and
4 ps, so placement and global route now stand 2 and 4 ps below what this
layout derives; they were not changed in this run.
