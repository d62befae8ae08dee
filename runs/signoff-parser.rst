Sign-off of the token parser mends
==================================

The layout was built by ``make final NUM_CORES=14`` on commit ec676b3 (the
RTL freeze with the two token parser mends), from synthesis to the final
stage in 26 minutes. The flow ended at +3.8 ps setup (TNS 0) on its own
extraction and +10.9 ps hold at FF, with 0 router violations. The sign-off
run was made on a clean checkout of commit b3482cd, whose changes after
ec676b3 are bench cases and documents only, beside the locked limits, with
that build:

::

   make signoff NUM_CORES=14 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

Extraction and its timing took 26 minutes, the whole sign-off run 1 h 53 min
(its faults check 24 minutes) and the own checks 25 minutes.

::

   PASS  parasitics (3 of 3), slack (36 of 36), lock, size, design (14 of 14),
         bench (16 of 16), placement, structure, grid, coverage, crossings,
         equiv (6 of 6), macros (11 of 11), electrical (13 of 13), corners,
         lvs, rtl (6 of 6), power, gatesim (24 of 24), ir, routing, mutants,
         exceptions (3 of 3), constrained (19 of 19), clocks (16 of 16),
         sdc (21 of 21), drc, faults (8 of 8)
   OPEN  goals        4 of 5 items passed
           fail die_area_um2: 1.1693e+05 (at most 97691) [open: 116,929 um2 ...]
   SIGNOFF OPEN lz4_append_engine (not signed off): 28 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, levels, record

Every check passes but the die-area goal, which stays in ``signoff/pending``.
The faults check now plants eight faults, the placed layout's utilization
check among them (``core_into_notch``), and each own check fails on its own.

==========================  ========================  ========================
figure                      this run                  commit f2f26d2's run
==========================  ========================  ========================
setup, func, SS / TT / FF   +10.6 / +143.8 / +201.2   +12.4 / +142.2 / +202.1
hold, func, SS / TT / FF    +18.3 / +11.6 / +8.1      +23.5 / +15.6 / +12.4
shift setup at SS           +4,979.4 ps               +4,869.4 ps
synthesized cells           134,957                   134,889
final cells                 174,870                   172,506
utilization over the L      54.20% (52.39% placed)    54.0% (52.3% placed)
die area                    116,929 um2               116,929 um2
power on the workload, TT   136.8 mW                  136.4 mW
static drop VDD / VSS       1.12% / 1.30%             1.12% / 1.29%
lines / branches            97.87% / 97.93%           97.69% / 97.71%
mutants (all / control)     28 of 30, 18 of 20        28 of 30, 19 of 20
bench, lowest held figure   16.07                     16.07
==========================  ========================  ========================

Power splits into 81.8 mW in the macros, 27.5 mW in the registers, 15.6 mW
combinational, 11.9 mW in the clock tree and 1.9 mW of leakage (estimates,
since the macros' views are typical only). The clock check puts the
``core_clk`` port registers within 23.9 ps of their mean arrival at SS
(limit 45.5 ps), 16.4 ps at TT and 12.5 ps at FF, and the clock slew at TT at
32.0 ps.

The mutation run left four survivors: the three of the earlier runs (8, 27
and 93) and 103, a stuck-at-1 in the parser's extension scan
(``length_stop`` in ``rtl/token_scan.sv``), which shows only where the first
literal bytes after a length's last extension byte hold a run of 255s inside
the same 16-byte window. Commit 219195a adds a ``test=lengths`` section with
such runs at every window position. With the sign-off run's mutant model,
that bench run fails with mutant 103 (``STATUS 00000078, expected 00000008``)
and passes with none; it does not catch 8, 27 or 93.

The own checks after the run all passed:

::

   rc check: PASS   global-route net capacitance median +0.53% (within 5%),
                    path delay median -0.27% over the 1,000 worst setup paths
                    (within 3%); setup slack of those paths at SS +10.7 to
                    +37.0 ps
   check_floorplan  every item passes; 54.20% over the L core of 86,121 um2
                    (reported only on the final layout), SLVT 22.0% of
                    174,870 cells
   scan_shift       8 chains, all 23,205 scan flops
   XCHECK PASS      reset check passed
   check_views: PASS (0 failures)

The views check reads the Liberty models within +0.57 ps on the safe side and
-0.28 ps on the other, and the stand-alone SDCs equal to the mode's own
constraints at every port group. The worst port slack in ``func`` is +33.7 ps
for setup at SS (``cmp_t*``) and +6.1 ps for hold at FF (``new_t*``).

The run's bench did not yet hold the ``test=lengths`` section of commit
219195a. ``make bench`` and ``.ci/run`` on a clean clone of commit 1313c22
ran on it, and the mutation check there leaves only survivors 8, 27 and 93
(19 of 20 in control).
